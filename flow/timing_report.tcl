# Timing report
set report_dir $flow_dir/reports
file mkdir $report_dir

# Group the paths to watch
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set groups {}
foreach {name option objects} [list \
    bin_lookup -to [get_cells -quiet u_binning.*] \
    slot_fanout -to [get_cells -quiet u_return.*] \
    resume_pick -to [get_cells -quiet u_resume.*] \
    gate_enables -to [get_pins -quiet */ENA] \
    sram_read -from $macros \
    sram_write -to $macros] {
  if {[llength $objects] == 0} {
    puts "timing_report: no objects for group $name"
    continue
  }
  group_path -name $name $option $objects
  lappend groups $name
}

# Sum slack by group
proc group_slack {group delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner] {
    set worst [get_property $path slack]
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  return [list $worst $total $count]
}

set channel [open $report_dir/${stage}_summary.txt w]
puts $channel [format "%-14s %-6s %-5s %10s %12s %8s" group check corner "worst ps" "total ps" failing]
foreach group [sta::path_group_names] {
  if {$group ni $groups && $group ne "unconstrained"} {
    lappend groups $group
  }
}
foreach {delay corner} {max ss min ff} {
  foreach group $groups {
    lassign [group_slack $group $delay $corner] worst total count
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set worst [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    set line [format "%-14s %-6s %-5s %10s %12.1f %8d" $group $check $corner $worst $total $count]
    puts $channel $line
    puts "timing_report: $line"
  }
}
close $channel

# Report the worst paths
report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $report_dir/${stage}_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $report_dir/${stage}_hold_ff.rpt
utl::redirectFileBegin $report_dir/${stage}_tns.rpt
report_tns -max
report_tns -min
report_wns -max
report_wns -min
utl::redirectFileEnd

utl::redirectFileBegin $report_dir/${stage}_area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd
