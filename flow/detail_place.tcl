# Repair and detailed placement
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/scan_stitch.odb
source [file dirname [info script]]/load.tcl

# Lift the test case analysis for repair
# The constraints hold scan_en and test_mode at 0, which keeps buffer_ports and
# repair_design off their nets. Left so, scan_en reaches every flop and clock
# gate through one unbuffered net.
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer the ports
# This waits for stitching, which gives scan_in and scan_out their loads.
buffer_ports
set block [ord::get_db_block]

# Move the bus port buffers into their fences
# They start on their pins, outside the core and outside the fence.
foreach {group_name port_prefix} {tex_stage1 tex_in_ tex_stage2 tex_out_} {
  set group [$block findGroup $group_name]
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  set fenced 0
  foreach bterm [$block getBTerms] {
    if {![string match "${port_prefix}*" [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        incr fenced
      }
    }
  }
  puts "detail_place: $fenced port buffers joined $group_name"
}

# Give each tie load its own tie cell
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout $tie_pin
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalise
# The fillers in the hold strips only steer global placement, so they go first
# and the room they kept stays free for hold repair.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match hold_room_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "detail_place: removed $fillers hold strip fillers"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Check the macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "turned to [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlapping [$other getName]"
    }
  }
  if {[llength $problems] > 0} {
    puts "detail_place: [$inst getName] is [join $problems {, }]"
    incr illegal
  }
}
if {$illegal > 0} {
  error "detail_place: $illegal macros placed illegally"
}

# Check that every cell is on both supplies
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unpowered
      puts "detail_place: [$inst getName] [[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
if {$unpowered > 0} {
  error "detail_place: $unpowered supply pins unconnected"
}

# Check constraints and clocks
# Inputs without a delay are left to sign-off's port budget check, because the
# resets are bounded by set_max_delay alone.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  error "detail_place: check_setup found unconstrained endpoints, unclocked registers or loops"
}

write_db $flow_dir/placed.odb
puts "detail_place: wrote $flow_dir/placed.odb"

# Report timing
estimate_parasitics -placement
set stage place
source [file dirname [info script]]/timing_report.tcl
