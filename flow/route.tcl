# Routing
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set report_dir $flow_dir/reports
file mkdir $report_dir

# Leave room on the lower layers
# Cell pins crowd M2 and M3, so global routing keeps more of their tracks free
# for the detailed router's pin access.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.20

# Route globally
# Congestion that global routing cannot clear stops the stage here, since the
# detailed router would only spend hours on it.
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_congestion.rpt -verbose} message]} {
  write_db $flow_dir/route_failed.odb
  error "route: global routing left overflow, see $report_dir/route_congestion.rpt ($message)"
}

# Repair with global route parasitics
# Hold waits for the extracted wires of the ECO stage, since each hold buffer
# here reroutes its nets globally and the repair ran for over half an hour
# without finishing.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100

# Legalise and reroute what repair moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
check_placement -verbose

# Report timing at global route
estimate_parasitics -global_routing
set stage global_route
source [file dirname [info script]]/stage_report.tcl
write_db $flow_dir/global_route.odb

# Route in detail
# Signals route on M2 to M7 and reach pins on M1; M8 and M9 carry only the
# supply mesh.
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $flow_dir/route_maze.log \
  -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Check and repair antennas
# The kit's LEF gives no antenna rules, so this should find nothing; a finding
# is repaired with jumpers, as the kit has no diode cell.
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
}
puts "route: $antenna_nets nets break an antenna rule"

# Count the router's violations
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $channel
}
puts "route: $markers violations left by the detailed router"

write_db $flow_dir/route.odb
puts "route: wrote $flow_dir/route.odb"
