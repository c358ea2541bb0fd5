# Global placement
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/scan_swap.odb
set corners ss
source [file dirname [info script]]/load.tcl

# Drop synthesis buffers
# Repair buffers the nets again once cells have locations.
remove_buffers

# Place
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
puts "global_place: setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"

write_db $flow_dir/global_place.odb
puts "global_place: wrote $flow_dir/global_place.odb"
