# ECO slew round
set flow_dir $::env(FLOW_DIR)
set eco_dir $flow_dir/eco
set round $::env(ECO_ROUND)
read_db $flow_dir/eco.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl
set block [ord::get_db_block]
set report_dir $flow_dir/reports

# Time with the ECO's extracted wires
foreach corner $corners {
  read_spef -corner $corner $eco_dir/eco.spef
}
set_propagated_clock [all_clocks]

# Count the pins over the share of the limit
# The nets that the ECO changed come back from the router with new wires, which
# can be far longer than the ones the repair saw. A round runs while a pin is
# over ECO_SLEW_SHARE percent of the limit, so that sign-off's own extraction
# finds room left on every pin.
set share [expr {$::env(ECO_SLEW_SHARE) / 100.0}]
unset_case_analysis [get_ports {scan_en test_mode}]
set over [eco_slew_report $share]
set over_limit [eco_slew_report 1.0]
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$over eq {}} {
  puts "eco_slew: round $round: no pin over $::env(ECO_SLEW_SHARE)% of the slew limit on the routed wires"
  exit 0
}
set nets [lsort -unique [lmap pin_name $over {get_full_name [get_nets -of_objects [get_pins $pin_name]]}]]
puts "eco_slew: round $round: [llength $over] pins over $::env(ECO_SLEW_SHARE)% of the slew limit, [llength $over_limit] of them over the limit, on [llength $nets] nets: [lrange $nets 0 9]"
if {$round > $::env(ECO_SLEW_ROUNDS)} {
  puts "eco_slew: no round left, the pins stand for sign-off to judge"
  exit 0
}

# Repair, with hold to no margin
# Only a hold miss is repaired, so that the round changes few nets.
set old_insts [eco_note_cells]
global_route -start_incremental
eco_buffer_far_loads eco_slew${round}

# Upsize the drivers of nets still over the share
unset_case_analysis [get_ports {scan_en test_mode}]
set upsized 0
foreach net_name [lsort -unique [lmap pin_name [eco_slew_report $share] {
    get_full_name [get_nets -of_objects [get_pins $pin_name]]}]] {
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $driver] == 1} {
    incr upsized [eco_upsize_driver $driver]
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco_slew: round $round upsized $upsized drivers"
eco_repair_design
eco_repair_timing 0
if {[eco_place_changed $old_insts {}] == 0} {
  puts "eco_slew: round $round changed no net, the pins stand for sign-off to judge"
  exit 0
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_$round.rpt
write_db $eco_dir/placed.odb
puts "eco_slew: round $round wrote $eco_dir/placed.odb"
exit 4
