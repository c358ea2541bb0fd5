# Hold ECO on the routed design
# flow/eco_extract.tcl has named the nets and extracted the wires in a session
# of its own, since the extractor changes the wires that it reads.
set flow_dir $::env(FLOW_DIR)
set eco_dir $flow_dir/eco
read_db $eco_dir/named.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set report_dir $flow_dir/reports

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Time with extracted wires
foreach corner $corners {
  read_spef -corner $corner $eco_dir/route.spef
}
set_propagated_clock [all_clocks]
puts [format "eco: before repair, setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_tns -min -digits 1

# Note each routed cell
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Buffer the far loads of nets with a fast driver
# repair_design leaves a net whose driver's edge is fast, although on a long net
# the wire can slow the edge at the far loads past the limit (R10b: 0.133 ns out
# of a BUFx5, 0.333 ns at loads 35 um away, against 0.32 ns at SS). So before
# that repair, while every net still has its extracted wires, each load over 95%
# of the limit on a net whose driver is under half of it is buffered, with the
# loads of that net within ECO_SLEW_RADIUS_UM of the slow loads' middle.
set slew_limit $::env(ECO_SLEW_LIMIT_PS)
set_max_transition [expr {0.95 * $slew_limit}] [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators -digits 1
set slew_report [utl::teeStringEnd]
set_max_transition $slew_limit [current_design]
set slow_loads [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line match pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1 || [get_property $driver slew_max] > 0.5 * $slew_limit} {
    continue
  }
  dict lappend slow_loads [get_full_name $driver] [sta::sta_to_db_pin $pin]
}
set radius [expr {$::env(ECO_SLEW_RADIUS_UM) * [$block getDbUnitsPerMicron]}]
set fanout $::env(ECO_SLEW_FANOUT)
set split_nets 0
set buffers 0
dict for {driver_name iterms} $slow_loads {

  # Cut the slow loads into groups along the longer side of their box
  set points {}
  foreach iterm $iterms {
    lassign [centre [$iterm getBBox]] load_x load_y
    lappend points [list $iterm $load_x $load_y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set count [expr {([llength $points] + $fanout - 1) / $fanout}]
  set size [expr {([llength $points] + $count - 1) / $count}]
  set taken $iterms
  incr split_nets
  for {set first 0} {$first < [llength $points]} {incr first $size} {
    set group [lrange $points $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    set loads {}
    foreach point $group {
      lassign $point iterm load_x load_y
      set x [expr {$x + $load_x / [llength $group]}]
      set y [expr {$y + $load_y / [llength $group]}]
      lappend loads $iterm
    }

    # Take the near loads that are not slow along
    foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
      if {![$iterm isInputSignal] || [lsearch -exact $taken $iterm] >= 0} {
        continue
      }
      lassign [centre [$iterm getBBox]] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) <= $radius} {
        lappend loads $iterm
        lappend taken $iterm
      }
    }
    set pins [lmap iterm $loads {
      get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"
    }]
    incr buffers
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $pins \
      -location [list [um $x] [um $y]] -buffer_name eco_slew_$buffers -net_name eco_slew_${buffers}_net
  }
  puts "eco: $driver_name drives [llength $iterms] slow loads, now behind $count buffers"
}
puts "eco: $split_nets nets with slow far loads, $buffers buffers"

# Repair slew, capacitance and fanout
# The constraints hold scan_en and test_mode at 0, which keeps repair_design off
# their nets, and the tree stage hangs the SE pins of its clock gate clones on
# those nets without buffers. Slew is repaired 5% inside the limit, since the
# nets that the ECO routes again change their wires after this repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup on the routed wires
# Extracted wires can read a few ps worse than the estimate at global routing,
# and the hold buffers below add load, so setup is repaired first.
repair_timing -setup -repair_tns 100

# Repair hold on the routed wires
unset_dont_use $::env(CTS_HOLD_BUFFERS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_dont_use $::env(DONT_USE_CELLS)

# Place only new and resized cells
# Every other routed cell is locked while they are legalised, so that only
# their nets lose their wires.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $old_insts $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set changed_nets [dict create]
set new_masters [dict create]
set new_count 0
set changed_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name]} {
    lassign [dict get $old_insts $name] status master location
    $inst setPlacementStatus $status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr changed_count
  } else {
    incr new_count
    dict incr new_masters [[$inst getMaster] getName]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
# Route again the nets that the detailed router left markers on
set marked 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
        dict set changed_nets [$net getName] $net
        incr marked
      }
    }
  }
  close $channel
}
puts "eco: $marked nets with markers from detailed routing are routed again"
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $new_count new cells, $changed_count resized or moved, [dict size $changed_nets] nets to route again"
dict for {master count} $new_masters {
  puts "eco: $count $master"
}
check_placement -verbose
global_connect

# Route the changed nets
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
puts "eco: global routing of the changed nets done"

# Save the placed and globally routed ECO
# Detailed routing runs in flow/eco_route.tcl, a session of its own for each
# start, because a start that stops leaves the router's markers behind.
write_db $eco_dir/placed.odb
puts "eco: wrote $eco_dir/placed.odb"
