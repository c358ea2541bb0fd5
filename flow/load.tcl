# Timing setup

# Read the corners
# The macros' typical view stands in both corners, and the constraints derate
# it.
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $corners {
  set suffix [string toupper $corner]
  foreach lib [concat $::env(LIB_SEQ_$suffix) $::env(LIB_COMB_$suffix) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# Bar the unused cells
set_dont_use $::env(DONT_USE_CELLS)

# Set wire parasitics and layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Read the constraints
# A constraint that names nothing shows only as a warning, so any warning
# while reading fails the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $sdc: $message"
  }
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $log]} {
    error "constraints: $sdc names objects that do not exist or holds an error"
  }
  puts "constraints: read $sdc"
}
read_constraints $::env(FLOW_SDC)
