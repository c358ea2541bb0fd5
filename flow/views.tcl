# Timing view at one corner
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
read_db $flow_dir/final.odb

# Read this corner's cells alone
# With several corners loaded, every view gets the slow clock to output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_SEQ_SS) $::env(LIB_COMB_SS)] {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Read the functional constraints without the port drivers
# write_timing_model counts the clock port's driving cell into every arc, so
# the view is timed from a copy of the constraints without set_driving_cell.
file mkdir $views_dir/run
set source [open constraints/func.sdc]
set copy [open $views_dir/run/func_${corner}.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $views_dir/run/func_${corner}.sdc
read_spef $views_dir/$top.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
puts "views: wrote $views_dir/${top}_$corner.lib"
