# Global placement
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/scan_swap.odb
set corners ss
source [file dirname [info script]]/load.tcl

# Drop synthesis buffers
remove_buffers

# Place with padding
# Every cell is padded by two sites a side during global placement only. The
# slot fan-out of return matching otherwise packs 20 pins/um2 east of the lane
# map, which the detailed router cannot clear on M2 to M4.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 2 -pad_right 2
estimate_parasitics -placement
puts "global_place: setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"

write_db $flow_dir/global_place.odb
puts "global_place: wrote $flow_dir/global_place.odb"
