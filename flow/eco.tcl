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

# Route in detail
# Every net keeps its guides. In run R09 the nets that kept their wires lost
# their guides here, to keep track assignment to the changed nets; but the
# router can stop on a pin without access point (DRT-1231) of a net that the
# ECO did not touch, and such a net, once its wires were removed for the
# retry, had nothing left to route by (1,831 markers that stayed). That net
# now loses its wires, keeps its guides, and the router starts again. Each
# start repeats pin access and the first passes, so five starts are the most.
file delete -force $report_dir/eco_drc.rpt
for {set start 1} {1} {incr start} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    if {![regexp {^(.*)/([^/]+)$} $pin match inst_name term_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  if {$nets eq {} || $start >= 5} {
    error "eco: detailed routing failed: $message"
  }
  foreach net $nets {
    puts "eco: [$net getName] has a pin without access point, its wires are routed again"
    odb::dbWire_destroy [$net getWire]
  }
}

# Count the router's violations
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set channel [open $report_dir/eco_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $channel
}
puts "eco: $markers violations left by the detailed router"

write_db $flow_dir/eco.odb
puts "eco: wrote $flow_dir/eco.odb"

# Report timing on the new wires
source [file dirname [info script]]/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/eco.spef
}
set stage eco
source [file dirname [info script]]/stage_report.tcl
