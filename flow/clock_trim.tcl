# Clock trim procedures
# Arrivals are kept as a list with one entry for each corner in trim_corners,
# and each corner has its own window, from trim_earliest to trim_latest. A
# session that sets trim_corners also defines trim_arrivals for them.
set trim_clock clk
if {![info exists trim_corners]} {
  set trim_corners {ss}
}
if {![info exists trim_latest]} {
  set trim_latest [list $::env(CLOCK_TRIM_LATEST_PS)]
  set trim_earliest [list [expr {$::env(CLOCK_TRIM_LATEST_PS) - $::env(CLOCK_TRIM_WINDOW_PS)}]]
}

# Take arrivals without the late derate
# The late arrival at SS over the derate reads about 9 ps later than the clock
# report's midpoint in a session of SS alone.
set trim_derate 1.05

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc trim_is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}

proc trim_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk the tree below the trunk
# Macro clock pins and the gates' own pins are not judged, as in the clock
# report.
proc trim_walk {net depth} {
  set pins {}
  set height 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[trim_is_tree_cell $inst]} {
      set child [trim_output $inst]
      if {$child eq "NULL"} {
        continue
      }
      set below [trim_walk $child [expr {$depth + 1}]]
      set ::trim_pins([$inst getName]) $below
      set ::trim_depth([$inst getName]) $depth
      set height [expr {max($height, $::trim_height([$inst getName]) + 1)}]
      set pins [concat $pins $below]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend pins [get_full_name [get_pins [$iterm getName]]]
    }
  }
  set driver [trim_driver $net]
  if {$driver ne "NULL"} {
    set ::trim_height([$driver getName]) $height
  }
  return $pins
}

proc trim_arrivals {pin} {
  return [list [expr {[get_property $pin arrival_max_rise] / $::trim_derate}]]
}

# Cost of flops outside the window
# Returns the cost, the earliest and the latest arrival, each a list with one
# entry for each corner. shifts holds one shift for each corner.
proc trim_cost {names {shifts {}}} {
  set costs {}
  set lows {}
  set highs {}
  set index 0
  foreach corner $::trim_corners {
    set shift [expr {$shifts eq {} ? 0.0 : [lindex $shifts $index]}]
    set latest [lindex $::trim_latest $index]
    set earliest [lindex $::trim_earliest $index]
    set cost 0.0
    set low inf
    set high -inf
    foreach name $names {
      set arrival [expr {[lindex $::trim_cache($name) $index] + $shift}]
      set cost [expr {$cost + max(0.0, $arrival - $latest) + max(0.0, $earliest - $arrival)}]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    lappend costs $cost
    lappend lows $low
    lappend highs $high
    incr index
  }
  return [list $costs $lows $highs]
}

proc trim_sum {values} {
  return [tcl::mathop::+ 0.0 {*}$values]
}

proc trim_refresh {names} {
  foreach name $names {
    set ::trim_cache($name) [trim_arrivals [get_pins $name]]
  }
}

# Sample a cell's flops
proc trim_sample {names} {
  set sorted [lsort -command {apply {{a b} {expr {[lindex $::trim_cache($a) 0] < [lindex $::trim_cache($b) 0] ? -1 : 1}}}} $names]
  set count [llength $sorted]
  if {$count <= 6} {
    return $sorted
  }
  set sample {}
  foreach fraction {0.0 0.25 0.5 0.75 1.0} {
    lappend sample [lindex $sorted [expr {int(round($fraction * ($count - 1)))}]]
  }
  return [lsort -unique $sample]
}

proc trim_summary {label} {
  trim_refresh $::trim_all
  lassign [trim_cost $::trim_all] costs lows highs
  set index 0
  foreach corner $::trim_corners {
    set latest [lindex $::trim_latest $index]
    set earliest [lindex $::trim_earliest $index]
    set outside 0
    foreach pin $::trim_all {
      set arrival [lindex $::trim_cache($pin) $index]
      if {$arrival > $latest || $arrival < $earliest} {
        incr outside
      }
    }
    set low [lindex $lows $index]
    set high [lindex $highs $index]
    puts [format "clock_trim: %s: %s: %d flops from %.1f to %.1f ps, skew %.1f ps, %d outside %.0f to %.0f ps" \
            $label $corner [llength $::trim_all] $low $high [expr {$high - $low}] $outside $earliest $latest]
    incr index
  }
}

# Report skew at the fast corner
proc trim_corner_summary {corner} {
  set low inf
  set high -inf
  foreach name $::trim_all {
    set arrival [expr {[get_property [get_pins $name] arrival_min_rise] / (2.0 - $::trim_derate)}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  puts [format "clock_trim: %s: from %.1f to %.1f ps, skew %.1f ps" $corner $low $high [expr {$high - $low}]]
}

# Estimate every net again and read the arrivals
# A cell swap leaves its nets without parasitics until the next estimate, and
# the timer then reads them as bare pin loads, far too early. Every trial is
# therefore judged after a whole estimate.
proc trim_estimate {} {
  estimate_parasitics -global_routing
}

proc trim_measure {} {
  trim_estimate
  trim_refresh $::trim_all
}

# Master of another threshold voltage
proc trim_master {master flavor} {
  if {![regexp {^(.*_ASAP7_75t_)[A-Z]+$} $master -> stem]} {
    return $master
  }
  set name $stem$flavor
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return $master
  }
  return $name
}

# Measure each cell's mean shift at each corner
proc trim_shifts {cells before} {
  set shifts {}
  foreach name $cells {
    set pins [dict get $before $name]
    set sums [lrepeat [llength $::trim_corners] 0.0]
    foreach pin $pins {
      set index 0
      foreach arrival [trim_arrivals [get_pins $pin]] {
        lset sums $index [expr {[lindex $sums $index] + $arrival - [lindex $::trim_cache($pin) $index]}]
        incr index
      }
    }
    dict set shifts $name [lmap sum $sums {expr {$sum / [llength $pins]}}]
  }
  return $shifts
}

# Slow one level's early cells by threshold voltage
# A cell is a candidate where some flop below it is early at a corner and none
# is past the latest at any corner. A flavor is kept only if no corner's cost
# rises and the sum falls, so that a gain at one corner never costs another.
proc trim_flavors {cells} {
  set chosen {}
  foreach name $cells {
    lassign [trim_cost $::trim_pins($name)] costs lows highs
    set early 0
    set late 0
    set index 0
    foreach corner $::trim_corners {
      if {[lindex $lows $index] < [lindex $::trim_earliest $index]} {
        set early 1
      }
      if {[lindex $highs $index] >= [lindex $::trim_latest $index]} {
        set late 1
      }
      incr index
    }
    if {$early && !$late} {
      lappend chosen $name
    }
  }
  if {[llength $chosen] == 0} {
    return 0
  }
  set samples {}
  set original {}
  foreach name $chosen {
    dict set samples $name [trim_sample $::trim_pins($name)]
    dict set original $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
  }
  set trials {}
  foreach flavor {L R} {
    foreach name $chosen {
      replace_cell $name [trim_master [dict get $original $name] $flavor]
    }
    trim_estimate
    dict set trials $flavor [trim_shifts $chosen $samples]
    foreach name $chosen {
      replace_cell $name [dict get $original $name]
    }
  }
  set changed 0
  foreach name $chosen {
    set pins $::trim_pins($name)
    set best {}
    set best_costs [lindex [trim_cost $pins] 0]
    foreach flavor {L R} {
      set trial [lindex [trim_cost $pins [dict get $trials $flavor $name]] 0]
      set worse 0
      foreach old $best_costs new $trial {
        if {$new > $old + 0.01} {
          set worse 1
        }
      }
      if {!$worse && [trim_sum $trial] < [trim_sum $best_costs] - 0.01} {
        set best $flavor
        set best_costs $trial
      }
    }
    if {$best ne {}} {
      replace_cell $name [trim_master [dict get $original $name] $best]
      incr changed
    }
  }
  trim_measure
  return $changed
}

# Find the cells of one depth
proc trim_level {height} {
  set cells {}
  foreach name [array names ::trim_height] {
    if {$::trim_height($name) == $height && [info exists ::trim_pins($name)] && [lsearch $::trim_fixed $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}

# Remove the delay buffers of late branches
proc trim_delays {step} {
  array unset ::trim_moved
  set removed 0
  set order [lsort -command {apply {{a b} {expr {$::trim_depth($a) - $::trim_depth($b)}}}} [array names ::trim_pins]]
  foreach name $order {
    if {![string match clkdelay_* $name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match BUFx2_* [[$inst getMaster] getName]]} {
      continue
    }
    set pins $::trim_pins($name)
    if {[llength $pins] == 0 || [info exists ::trim_moved([lindex $pins 0])]} {
      continue
    }
    lassign [trim_cost $pins] costs lows highs
    set low [lindex $lows 0]
    set high [lindex $highs 0]
    if {$high <= [lindex $::trim_latest 0] || $low - $step < [lindex $::trim_earliest 0]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [trim_output $inst]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach pin $pins {
      set ::trim_moved($pin) 1
    }
    incr removed
  }
  return $removed
}

proc trim_build {} {
  array unset ::trim_pins
  array unset ::trim_depth
  array unset ::trim_height
  set ::trim_fixed {}
  set root [[ord::get_db_block] findBTerm $::trim_clock]
  set net [$root getNet]
  set depth 0
  # Skip the root buffer and the trunk, which stay as placed
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![trim_is_tree_cell [[lindex $loads 0] getInst]]} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lappend ::trim_fixed [$inst getName]
    set net [trim_output $inst]
    incr depth
  }
  set ::trim_all [trim_walk $net $depth]
}
