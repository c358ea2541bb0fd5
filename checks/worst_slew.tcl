# Worst slew pins at SS
# Lists the SLEW_COUNT pins with the slowest edge at SS, each with its share of
# its Liberty limit, on the routed database and a SPEF of its wires. Scan enable
# and test mode are left free, so that the pins of both modes are judged. Pins
# under SLEW_FLOOR_PCT of their limit are not listed.
read_db $::env(SLEW_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_SEQ_SS) $::env(LIB_COMB_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(SLEW_SPEF)]} {
  error "worst_slew: no parasitics at $::env(SLEW_SPEF)"
}
read_spef $::env(SLEW_SPEF)
puts "worst_slew: [file tail $::env(SLEW_ODB)] with parasitics from $::env(SLEW_SPEF)"
unset_case_analysis [get_ports {scan_en test_mode}]

# Read each pin's own limit, then list every pin above the floor
utl::teeStringBegin
report_check_types -max_slew -digits 1
set report [utl::teeStringEnd]
if {![regexp -line {^\s*\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((VIOLATED|MET)\)} $report match limit]} {
  error "worst_slew: no slew check in the report"
}
set floor [expr {$::env(SLEW_FLOOR_PCT) / 100.0}]
set_max_transition [expr {$floor * $limit}] [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators -digits 1
set report [utl::teeStringEnd]
set rows {}
foreach line [split $report "\n"] {
  if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line match pin_name check slew]} {
    lappend rows [list $pin_name $slew]
  } elseif {[regexp {VIOLATED} $line]} {
    error "worst_slew: unparsed line: $line"
  }
}
set rows [lsort -real -decreasing -index 1 $rows]
puts [format "worst_slew: %d pins over %.0f%% of the %.0f ps limit" [llength $rows] [expr {100 * $floor}] $limit]
puts [format "worst_slew: %-4s %-40s %-32s %-20s %8s %7s" rank pin cell net slew share]
set rank 0
foreach row [lrange $rows 0 [expr {$::env(SLEW_COUNT) - 1}]] {
  lassign $row pin_name slew
  set pin [get_pins $pin_name]
  incr rank
  puts [format "worst_slew: %-4d %-40s %-32s %-20s %8.1f %6.1f%%" $rank $pin_name \
          [get_property [get_cells -of_objects $pin] ref_name] [get_full_name [get_nets -of_objects $pin]] \
          $slew [expr {100.0 * $slew / $limit}]]
}
