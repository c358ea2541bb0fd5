# Finishing
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/eco.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# Fill the rows
# Only fillers go in, because decap placed after routing can break spacing to
# wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Connect supplies
global_connect

# Check that every net is routed
if {![design_is_routed]} {
  error "finish: some nets are not routed"
}

# Give clock nets names of their own
# Verilator rejects an instance and a net of one name.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "finish: renamed $renamed nets that shared an instance's name"

# Write the final database, DEF and netlist
# These come before any extraction, which drops the router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
        || [string match {DECAP*} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/final.v
puts "finish: wrote $flow_dir/final.odb, final.def and final.v"

# Report timing on extracted parasitics
source [file dirname [info script]]/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/final.spef
}
set stage final
source [file dirname [info script]]/stage_report.tcl
