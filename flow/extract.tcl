# Parasitics, abstract and constraints
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)
file mkdir $views_dir
read_db $flow_dir/final.odb

# Extract with the platform's rules
source [file dirname [info script]]/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views_dir/$top.spef
if {![file exists $views_dir/$top.spef] || [file size $views_dir/$top.spef] == 0} {
  error "extract: no parasitics written; is the database routed?"
}
puts "extract: wrote $views_dir/$top.spef"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
puts "extract: wrote $views_dir/$top.lef"
