# Stage report
set report_dir $flow_dir/reports
file mkdir $report_dir

# Summarise slack over both corners
utl::teeStringBegin
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set summary [utl::teeStringEnd]

# Count the added cells
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {kind pattern} {clock clk* hold hold* repair rebuffer* fill FILLER*} {
    if {[string match $pattern $name] || [string match $pattern $master]} {
      dict incr counts $kind
    }
  }
}
dict for {kind count} $counts {
  append summary [format "%-8s cells %6d\n" $kind $count]
}
set channel [open $report_dir/${stage}_summary.txt w]
puts -nonewline $channel $summary
close $channel

# Report the worst paths and the design's size
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/${stage}_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/${stage}_hold_ff.rpt
utl::teeStringBegin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_area
report_cell_usage
set size [utl::teeStringEnd]
set channel [open $report_dir/${stage}_clocks_area.rpt w]
puts -nonewline $channel $size
close $channel
