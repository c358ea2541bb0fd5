# Extraction for the hold ECO
set flow_dir $::env(FLOW_DIR)
set eco_dir $flow_dir/eco
file mkdir $eco_dir
read_db $flow_dir/route.odb
set block [ord::get_db_block]

# Give clock nets names of their own
# The tree stage names each clock net after its driver. A SPEF node of such a
# net reads as a pin of the instance, so the timer would drop its parasitics.
# The database is saved before extraction, because the extractor rewrites the
# router's patches in the wires that it reads, and a detailed route from such
# a database finds millions of markers.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "eco_extract: renamed $renamed nets that shared an instance's name"
write_db $eco_dir/named.odb

# Extract for both corners
source [file dirname [info script]]/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/route.spef
puts "eco_extract: wrote $eco_dir/named.odb and $eco_dir/route.spef"
