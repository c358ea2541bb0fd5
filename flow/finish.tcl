# Finishing
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# Fill the rows
# Filler only, no decap: decap placed after routing can break spacing to wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Connect supplies of every cell, fill included
global_connect

# Check that every net is routed
if {![design_is_routed]} {
  error "finish: some nets are not routed"
}

# Write the final database, DEF and netlist
# These come before any extraction, which drops the router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [find_physical_only_masters] $flow_dir/final.v
puts "finish: wrote $flow_dir/final.odb, final.def and final.v"

# Report timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set stage final
source [file dirname [info script]]/stage_report.tcl
