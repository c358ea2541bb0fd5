# Detailed routing of the ECO
set flow_dir $::env(FLOW_DIR)
set eco_dir $flow_dir/eco
read_db $eco_dir/placed.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set report_dir $flow_dir/reports
set retry_file $eco_dir/retry_nets.txt

# Unroute the nets of pins without access
# The router can stop on a pin without access point (DRT-1231) of a net that
# the ECO did not touch. Such a net loses its wires and keeps its guides, and
# the router starts again in a new session, because a start within the same
# session keeps the stopped start's markers to its end.
if {[file exists $retry_file]} {
  set channel [open $retry_file]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "eco: $name has a pin without access point, its wires are routed again"
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $channel
}

# Route in detail
file delete -force $report_dir/eco_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set names {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    if {![regexp {^(.*)/([^/]+)$} $pin match inst_name term_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend names [$net getName]
    }
  }
  if {$names eq {}} {
    error "eco: detailed routing failed: $message"
  }
  set channel [open $retry_file a]
  foreach name $names {
    puts $channel $name
    puts "eco: $name has a pin without access point"
  }
  close $channel
  exit 3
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
