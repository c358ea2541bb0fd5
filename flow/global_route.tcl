# Global routing
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/$::env(ROUTE_INPUT).odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set report_dir $flow_dir/reports
file mkdir $report_dir

# Leave room on the lower layers
# M2 and M3 keep tracks free for pin access. M4 to M7 keep little, because at
# 0.20 the overflow passes detoured clock branch nets to up to 3.7 times their
# half perimeter while M5 to M7 stayed under 35% used.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.05

# Route globally
# Overflow stops the stage, since the detailed router would only spend hours
# on it.
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_congestion.rpt -verbose} message]} {
  write_db $flow_dir/route_failed.odb
  error "route: global routing left overflow, see $report_dir/route_congestion.rpt ($message)"
}

if {$::env(ROUTE_STEP) ne "repair"} {
  # Trim the clock tree on the routed wires
  # Skew on global-route parasitics tracks the extracted skew, while skew on
  # placement estimates does not.
  source [file dirname [info script]]/clock_trim.tcl
  trim_build
  trim_measure
  trim_summary "global route"
  if {$::env(ROUTE_STEP) eq "delays"} {
    set removed [trim_delays $::env(CLOCK_TRIM_DELAY_PS)]
    puts "clock_trim: $removed delay buffers removed"
    detailed_placement
    check_placement -verbose
  } else {
    for {set round 1} {$round <= $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
      foreach height {0 1 2} {
        set changed [trim_flavors [trim_level $height]]
        trim_summary "round $round, height $height, $changed cells slowed"
      }
    }
    trim_corner_summary ff
  }
  write_db $flow_dir/$::env(ROUTE_OUTPUT).odb
  puts "global_route: wrote $flow_dir/$::env(ROUTE_OUTPUT).odb"
  exit
}

# Report the clock arrivals
source [file dirname [info script]]/clock_trim.tcl
trim_build
trim_measure
trim_summary [expr {$::env(ROUTE_INPUT) eq "cts" ? "global route" : "repair"}]
trim_corner_summary ff

# Repair with global route parasitics
# Hold waits for the ECO, since each hold buffer here reroutes its nets
# globally and the repair ran for over half an hour without finishing. The scan
# enable nets are repaired again, because placement estimates left many SE pins
# over the slew limit.
# Slew is repaired GR_SLEW_MARGIN percent inside the limit. The estimate gives
# a wire less capacitance than extraction does, so that a pin's routed slew
# reads a median 1.19 and a 90th percentile 1.32 times its estimate here.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(GR_SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
puts "global_route: wrote $flow_dir/global_route.odb"
