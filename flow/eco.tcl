# Hold ECO on the routed design
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set report_dir $flow_dir/reports
set eco_dir $flow_dir/eco
file mkdir $eco_dir

# Time with extracted wires
# The platform's rules give one extraction, which stands in both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/route.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/route.spef
}
set_propagated_clock [all_clocks]
puts [format "eco: before repair, setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_tns -min -digits 1

# Keep the routed cells where they are
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getPlacementStatus]
}

# Repair hold on the routed wires
global_route -start_incremental
unset_dont_use $::env(CTS_HOLD_BUFFERS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_dont_use $::env(DONT_USE_CELLS)

# Place only the new buffers
# Routed cells are locked while the new ones are legalised, so that only the
# nets of new buffers lose their wires.
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set new_nets [dict create]
set new_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name]} {
    $inst setPlacementStatus [dict get $old_insts $name]
    continue
  }
  incr new_count
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set new_nets [$net getName] $net
    }
  }
}
foreach net [dict values $new_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $new_count new cells, [dict size $new_nets] nets to route again"
check_placement -verbose
global_connect

# Route the changed nets
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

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
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/eco.spef
}
set stage eco
source [file dirname [info script]]/stage_report.tcl
