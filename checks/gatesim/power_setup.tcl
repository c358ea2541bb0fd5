# Power analysis setup

# Name the global routes for the printed line
# The sourcing script sets power_label, the prefix of each printed line, and
# parasitics (placement or global_route), which applies without POWER_SPEF.
if {![info exists route_source]} {
  set route_source "the global routes"
}

# Read the libraries
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# Read the constraints and the wire parasitics
# Without extracted parasitics the wires are estimated and the clocks stay
# ideal on placement, as before the tree is built. Estimates from global
# routes need the clocks propagated.
if {$::env(POWER_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(POWER_SDC)
  read_spef $::env(POWER_SPEF)
  set parasitics spef
  puts "$power_label: parasitics from $::env(POWER_SPEF)"
} elseif {$parasitics eq "global_route"} {
  set ::clock_tree_built 1
  read_sdc $::env(POWER_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {![grt::have_routes]} {
    error "$power_label: $::env(POWER_ODB) holds no global routes"
  }
  estimate_parasitics -global_routing
  puts "$power_label: parasitics estimated from $route_source"
} elseif {$parasitics eq "placement"} {
  set ::clock_tree_built 0
  read_sdc $::env(POWER_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "$power_label: parasitics estimated from placement"
} else {
  error "$power_label: POWER_PARASITICS must be placement or global_route, not $parasitics"
}

# Annotate the bench activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
