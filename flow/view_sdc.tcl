# Constraints of one mode
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)
set mode $::env(VIEW_MODE)
read_db $flow_dir/final.odb

# Resolve the port budgets on the built tree
# The constraints find each budget's reference register with the installed
# sign-off helper, which the chip's tools lack, so the view is written back by
# the timer with that register named.
foreach lib [concat $::env(LIB_SEQ_SS) $::env(LIB_COMB_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc $views_dir/${top}_$mode.sdc
puts "views: wrote $views_dir/${top}_$mode.sdc"
