# Hold ECO
set flow_dir $::env(FLOW_DIR)
set eco_dir $flow_dir/eco
read_db $eco_dir/named.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl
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
set old_insts [eco_note_cells]
global_route -start_incremental

# Buffer far loads, then repair design rules and timing
eco_buffer_far_loads eco_slew
eco_repair_design
eco_repair_timing $::env(HOLD_MARGIN_PS)

# Unroute the nets with markers
set marked {}
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend marked $net
      }
    }
  }
  close $channel
}
puts "eco: [llength [lsort -unique $marked]] nets with markers from detailed routing are routed again"
eco_place_changed $old_insts [lsort -unique $marked]

# Route the changed nets
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
puts "eco: global routing of the changed nets done"

# Save the placed ECO
write_db $eco_dir/placed.odb
puts "eco: wrote $eco_dir/placed.odb"
