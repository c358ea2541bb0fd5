# Power of one bench run at the typical corner
read_db $::env(POWER_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# Read the functional constraints and the wire parasitics
# Without extracted parasitics the wires are estimated from placement and the
# clocks stay ideal, as before the tree is built.
if {$::env(POWER_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(POWER_SDC)
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  set ::clock_tree_built 0
  read_sdc $::env(POWER_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

# Annotate the bench activity and report
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "power: activity annotation"
report_activity_annotation
puts "power: power report"
report_power -digits 6
puts "power: done"
