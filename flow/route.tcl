# Detailed routing
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/global_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set report_dir $flow_dir/reports
file mkdir $report_dir

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $flow_dir/route_maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Check and repair antennas
# The kit's LEF gives no antenna rules, so this should find nothing. A finding
# is repaired with jumpers, as the kit has no diode cell.
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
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
