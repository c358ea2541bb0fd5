# Clock trim on the extracted wires
set flow_dir $::env(FLOW_DIR)
set eco_dir $flow_dir/eco
read_db $eco_dir/named.odb

# Keep the routed flavors for the clock offsets by branch
file copy -force $eco_dir/named.odb $eco_dir/untrimmed.odb

set ::clock_tree_built 1
set corners {ss tt ff}
foreach kind {SEQ COMB} {
  set ::env(LIB_${kind}_TT) [string map {_SS_ _TT_} $::env(LIB_${kind}_SS)]
}
source [file dirname [info script]]/load.tcl

# Time at SS, TT and FF with the extracted wires
foreach corner $corners {
  read_spef -corner $corner $eco_dir/route.spef
}
set_propagated_clock [all_clocks]

# Take arrivals as the clock report does, at each corner
# The clock report loads one corner at a time and takes the midpoint of the
# early and late arrival, which leaves the derates out. Here the three corners
# share one session: a flop's clock pin has one rising path for each corner,
# and the corners' arrivals keep the order SS, TT, FF, since the same tree is
# slower at SS than at TT and at TT than at FF. The parasitics come from the
# SPEF and survive a flavor swap, so no estimate is made between trials.
set trim_corners $corners
set trim_latest {}
set trim_earliest {}
source [file dirname [info script]]/clock_trim.tcl
proc trim_arrivals {pin} {
  # The paths are read directly, so the arrivals must be up to date
  sta::find_timing_cmd 0
  set vertex [lindex [$pin vertices] 0]
  foreach min_max {max min} {
    set arrivals {}
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} {
      lappend arrivals [[$iterator next] arrival]
    }
    $iterator finish
    if {[llength $arrivals] != [llength $::trim_corners]} {
      error "eco_trim: [get_full_name $pin] has [llength $arrivals] $min_max arrivals for [llength $::trim_corners] corners"
    }
    set by_corner($min_max) [lsort -real -decreasing $arrivals]
  }
  return [lmap late $by_corner(max) early $by_corner(min) {expr {1e12 * ($late + $early) / 2.0}}]
}
proc trim_estimate {} {}

# Note each clock gate's routed flavor
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set routed_master([$inst getName]) [[$inst getMaster] getName]
  }
}

# Set each corner's window below its latest flop
trim_build
trim_measure
set index 0
foreach corner $trim_corners {
  set latest -inf
  foreach pin $::trim_all {
    set latest [expr {max($latest, [lindex $::trim_cache($pin) $index])}]
  }
  lappend trim_latest $latest
  lappend trim_earliest [expr {$latest - $::env(ECO_TRIM_WINDOW_PS)}]
  incr index
}
trim_summary "extracted"

# Slow the early branches, leaf drivers first
# A flavor swap keeps the footprint and pins, and this session runs before the
# ECO notes the routed cells, so the ECO routes none of the trimmed nets again.
set slowed 0
for {set round 1} {$round <= $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
  foreach height {0 1 2 3} {
    set changed [trim_flavors [trim_level $height]]
    incr slowed $changed
    trim_summary "round $round, height $height, $changed cells slowed"
  }
}
puts "eco_trim: $slowed cells slowed by threshold voltage"

# Restore gates short of enable slack
# A slower gate needs more enable setup, and the ECO cannot resize a gate.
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

# Trim the buffers again around the restored gates
# Their flops fall early again, so the buffers above and below them get one
# more round, with every gate held as it is.
if {$restored > 0} {
  set ::trim_fixed [concat $::trim_fixed [array names routed_master]]
  foreach height {0 1 2 3} {
    set changed [trim_flavors [trim_level $height]]
    trim_summary "held gates, height $height, $changed cells slowed"
  }
}
trim_summary "trimmed"

write_db $eco_dir/named.odb
puts "eco_trim: wrote $eco_dir/named.odb"
