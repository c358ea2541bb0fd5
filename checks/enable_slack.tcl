# Setup slack at the root gate enables
read_db $::env(SLACK_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_SEQ_SS) $::env(LIB_COMB_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set block [ord::get_db_block]

# Read the constraints as after the tree, and the parasitics
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
if {$::env(SLACK_SPEF) ne ""} {
  read_spef $::env(SLACK_SPEF)
  puts "enable_slack: parasitics from $::env(SLACK_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "enable_slack: parasitics estimated from placement"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find the root gates of clk
set queue [list [list [[$block findBTerm clk] getNet] ""]]
set root_clones {}
set seen {}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net root
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[string match ICG* $master]} {
      if {$root eq ""} {
        lappend root_clones $name
        set parent($name) ""
        set child_root $name
      } else {
        set parent($name) $root
        set child_root $root
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set child_root $root
    } else {
      continue
    }
    set child [output_net $inst]
    if {$child ne "NULL"} {
      lappend queue [list $child $child_root]
    }
  }
}
puts "enable_slack: [llength $root_clones] root gate clones and [expr {[array size parent] - [llength $root_clones]}] gates below them on clk"

# Name the root gate of each clone
set names $root_clones
foreach name $root_clones {
  set gate $name
  if {[regexp {^(.*)_[0-9]+$} $name -> base] && $base in $names} {
    set gate $base
  }
  set gate_of($name) $gate
}

# Collect the enable and test enable pins
set enable_pins {}
set test_pins {}
foreach cell [get_cells *] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {![info exists parent($name)]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    switch -- [get_property $pin lib_pin_name] {
      ENA {lappend enable_pins $pin}
      SE {lappend test_pins $pin}
    }
  }
}
puts "enable_slack: [llength $enable_pins] ENA pins and [llength $test_pins] SE pins"

# Time the worst path into each pin
proc worst_paths {pins} {
  set rows {}
  foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path_end pin]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set clock_arrival [expr {[[$path_end target_clk_path] arrival] * 1e12}]
    set start [get_full_name [get_property $path_end startpoint]]
    lappend rows [list [$inst getName] [expr {[$path_end slack] * 1e12}] $start $clock_arrival \
                    [expr {[$path_end data_arrival_time] * 1e12}]]
  }
  return [lsort -real -index 1 $rows]
}

# Report the root gate clones
set rows [worst_paths $enable_pins]
set root_rows {}
set below_rows {}
foreach row $rows {
  if {$parent([lindex $row 0]) eq ""} {
    lappend root_rows $row
  } else {
    lappend below_rows $row
  }
}
puts "enable_slack: setup at ENA of the root gate clones of clk, worst first, ps"
puts [format "enable_slack: %-52s %9s %9s %9s  %s" clone slack "clock" data startpoint]
foreach row $root_rows {
  lassign $row name slack start clock data
  puts [format "enable_slack: %-52s %9.1f %9.1f %9.1f  %s" $name $slack $clock $data $start]
}
if {[llength $root_rows] != [llength $root_clones]} {
  puts "enable_slack: FAIL, [llength $root_rows] of [llength $root_clones] root gate clones have a timed enable"
}

# Sum each root gate over its clones
foreach row $root_rows {
  lassign $row name slack start
  set gate $gate_of($name)
  if {![info exists worst($gate)]} {
    set worst($gate) [list $slack $name $start 0]
  }
  lset worst($gate) 3 [expr {[lindex $worst($gate) 3] + 1}]
}
set gates {}
foreach gate [array names worst] {
  lappend gates [concat [list $gate] $worst($gate)]
}
puts "enable_slack: worst ENA setup by root gate, ps"
puts [format "enable_slack: %-44s %6s %9s  %-14s %s" gate clones slack "worst clone" startpoint]
foreach row [lsort -real -index 1 $gates] {
  lassign $row gate slack name start clones
  puts [format "enable_slack: %-44s %6d %9.1f  %-14s %s" $gate $clones $slack [string range $name [string length $gate] end] $start]
}

# Report the worst gates below the root gates
puts "enable_slack: setup at ENA of the gates below the root gates, 10 worst, ps"
puts [format "enable_slack: %-24s %9s %9s %9s  %-40s %s" gate slack "clock" data "root gate clone above" startpoint]
foreach row [lrange $below_rows 0 9] {
  lassign $row name slack start clock data
  puts [format "enable_slack: %-24s %9.1f %9.1f %9.1f  %-40s %s" $name $slack $clock $data $parent($name) $start]
}

# Report the test enables
set test_rows [worst_paths $test_pins]
if {[llength $test_rows] == 0} {
  puts "enable_slack: SE of the [llength $test_pins] gate pins is not timed in this mode (scan_en held at 0)"
} else {
  puts "enable_slack: setup at SE, 10 worst, ps"
  foreach row [lrange $test_rows 0 9] {
    lassign $row name slack start clock data
    puts [format "enable_slack: %-52s %9.1f %9.1f %9.1f  %s" $name $slack $clock $data $start]
  }
}
puts "enable_slack: done"
