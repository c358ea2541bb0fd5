# Clock trim on the extracted wires
# Runs between flow/eco_extract.tcl and flow/eco.tcl. A flavor swap keeps every
# footprint and pin, so the routed wires and their parasitics stay valid, and
# the trimmed cells are already in place when the ECO notes the routed cells.
# The ECO therefore routes none of the trimmed clock nets again.
set flow_dir $::env(FLOW_DIR)
set eco_dir $flow_dir/eco
read_db $eco_dir/named.odb
set ::clock_tree_built 1
set corners {ss}
source [file dirname [info script]]/load.tcl

# Time at SS alone with the extracted wires
read_spef $eco_dir/route.spef
set_propagated_clock [all_clocks]

# Take arrivals as the clock report does
# With one corner loaded, the midpoint of the early and late arrival leaves the
# derates out. The parasitics come from the SPEF and survive a swap, so no
# estimate is made between trials.
set trim_latest 0.0
set trim_earliest 0.0
source [file dirname [info script]]/clock_trim.tcl
proc trim_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
proc trim_estimate {} {}

# Note each clock gate's routed flavor
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set routed_master([$inst getName]) [[$inst getMaster] getName]
  }
}

# Set the window below the latest flop
trim_build
trim_measure
set latest -inf
foreach pin $::trim_all {
  set latest [expr {max($latest, $::trim_cache($pin))}]
}
set trim_latest $latest
set trim_earliest [expr {$latest - $::env(ECO_TRIM_WINDOW_PS)}]
trim_summary "extracted"

# Slow the early branches, leaf drivers first
set slowed 0
for {set round 1} {$round <= $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
  foreach height {0 1 2 3} {
    set changed [trim_flavors [trim_level $height]]
    incr slowed $changed
    trim_summary "round $round, height $height, $changed cells slowed"
  }
}
puts "eco_trim: $slowed cells slowed by threshold voltage"

# Give back the gates whose enables lost their margin
# A slower gate needs more enable setup while its clock edge stays where it was,
# and the ECO cannot resize a gate. A gate left with less than
# ECO_TRIM_ENABLE_SLACK_PS at ENA returns to its routed flavor.
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || ![info exists routed_master($name)]} {
    continue
  }
  if {[[$inst getMaster] getName] eq $routed_master($name)} {
    continue
  }
  set slack [get_property [get_pins [[$inst findITerm ENA] getName]] slack_max]
  if {$slack < $::env(ECO_TRIM_ENABLE_SLACK_PS)} {
    replace_cell $name $routed_master($name)
    incr restored
    puts [format "eco_trim: %s back to %s, enable slack %.1f ps" $name $routed_master($name) $slack]
  }
}
puts "eco_trim: $restored gates back to their routed flavor"
trim_summary "trimmed"

write_db $eco_dir/named.odb
puts "eco_trim: wrote $eco_dir/named.odb"
