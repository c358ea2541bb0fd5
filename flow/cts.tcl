# Clock trees
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/placed.odb
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um fits no tree wire. The trunk and
# branches run on M5 and above, at 19 ohm/um.
set_wire_rc -clock -layer M5

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find the root gates
set root_gates {}
foreach port {clk reg_clk} {
  foreach iterm [clock_loads [[$block findBTerm $port] getNet]] {
    if {[is_clock_gate [$iterm getInst]]} {
      lappend root_gates [$iterm getInst]
    }
  }
}
puts "cts: [llength $root_gates] clock gates on the root nets"

# Centre the root gates on their loads
foreach inst $root_gates {
  set loads [clock_loads [[$inst findITerm GCLK] getNet]]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [centre [$iterm getBBox]] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# Insert a clock buffer
proc insert_clock_buffer {net master x y prefix {loads {}}} {
  set block [ord::get_db_block]
  if {[llength $loads] == 0} {
    set loads [clock_loads $net]
  }
  set name ${prefix}_[incr ::clock_buffer_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
set clock_buffer_count 0

# Buffer each clock at its pin
set core [$block getCoreArea]
set fixed_buffers {}
set root_nets {}
foreach {port master} [list clk $::env(CTS_ROOT_BUFFER) reg_clk $::env(CTS_REGISTER_ROOT_BUFFER)] {
  set bterm [$block findBTerm $port]
  lassign [centre [$bterm getBBox]] pin_x pin_y
  set x [expr {max([$core xMin], min([$core xMax], $pin_x)) - int(2 * $dbu)}]
  set y [expr {max([$core yMin], min([$core yMax], $pin_y))}]
  set buffer [insert_clock_buffer [$bterm getNet] $master $x $y ${port}_root]
  lappend fixed_buffers $buffer
  dict set root_nets $port [driven_net $buffer]
  puts [format "cts: %s root buffer %s at (%.1f, %.1f)" $port [$buffer getName] [um $x] [um $y]]
}

# Run the trunk to the sinks' middle
set net [dict get $root_nets clk]
set sum_x 0
set sum_y 0
set sinks [clock_loads $net]
foreach iterm $sinks {
  lassign [centre [$iterm getBBox]] load_x load_y
  set sum_x [expr {$sum_x + $load_x}]
  set sum_y [expr {$sum_y + $load_y}]
}
set end_x [expr {$sum_x / [llength $sinks]}]
set end_y [expr {$sum_y / [llength $sinks]}]
lassign [centre [[lindex $fixed_buffers 0] getBBox]] start_x start_y
set run [expr {abs($start_x - $end_x)}]
set length [expr {$run + abs($start_y - $end_y)}]
set steps [expr {max(1, int(ceil($length / double($::env(CTS_TRUNK_STEP_UM) * $dbu))))}]
for {set step 1} {$step <= $steps} {incr step} {
  set travel [expr {$length * $step / $steps}]
  if {$travel <= $run} {
    set x [expr {$start_x + ($end_x < $start_x ? -$travel : $travel)}]
    set y $start_y
  } else {
    set x $end_x
    set y [expr {$start_y + ($end_y < $start_y ? $run - $travel : $travel - $run)}]
  }
  set buffer [insert_clock_buffer $net $::env(CTS_TRUNK_BUFFER) $x $y clk_trunk]
  lappend fixed_buffers $buffer
  set net [driven_net $buffer]
  puts [format "cts: trunk buffer %s at (%.1f, %.1f)" [$buffer getName] [um $x] [um $y]]
}
dict set root_nets clk $net

# Split loads into clusters
proc cluster {loads size diameter} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && max($width, $height) <= $diameter} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
            [cluster [lrange $sorted $half end] $size $diameter]]
}

# Build one net's tree from the leaves up
# A gate's clock pin loads its driver like four flops, so a leaf cluster holds
# either gates or flops, and at most CTS_GATE_FANOUT gates.
proc build_tree {net level {most 99}} {
  set size $::env(CTS_${level}_FANOUT)
  set diameter [expr {$::env(CTS_${level}_DIAMETER_UM) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set master $::env(CTS_${level}_BUFFER)
  set buffers 0
  set levels 0
  while 1 {
    set loads {}
    foreach iterm [clock_loads $net] {
      lassign [centre [$iterm getBBox]] x y
      lappend loads [list $iterm $x $y]
    }
    set clusters [cluster $loads $size $diameter]
    if {[llength $clusters] == 1 || ($levels > 0 && [llength $loads] <= $size) || $levels >= $most} {
      break
    }
    if {$levels == 0 && $level eq "LEAF"} {
      set gates {}
      set others {}
      foreach load $loads {
        if {[is_clock_gate [[lindex $load 0] getInst]]} {
          lappend gates $load
        } else {
          lappend others $load
        }
      }
      set clusters {}
      foreach group [list $gates $others] group_size [list $::env(CTS_GATE_FANOUT) $size] {
        if {[llength $group] > 0} {
          set clusters [concat $clusters [cluster $group $group_size $diameter]]
        }
      }
    }
    incr levels
    foreach group $clusters {
      set x 0
      set y 0
      set iterms {}
      foreach load $group {
        lassign $load iterm load_x load_y
        lappend iterms $iterm
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      insert_clock_buffer $net $master $x $y clkbuf $iterms
      incr buffers
    }
    set size $::env(CTS_BRANCH_FANOUT)
    set diameter [expr {$::env(CTS_BRANCH_DIAMETER_UM) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set master $::env(CTS_BRANCH_BUFFER)
  }
  return [list $buffers $levels]
}

# Clone a gate over clusters of its loads
# A macro's gate stays beside the macro's clock pin. Gates and flops among the
# loads are clustered apart, so that balancing can delay the flops, which have
# one gate fewer above them.
proc split_gate {gate {size {}} {diameter_um {}}} {
  set block [ord::get_db_block]
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    return 0
  }
  set gates {}
  set others {}
  foreach iterm [clock_loads $gclk] {
    lassign [centre [$iterm getBBox]] x y
    if {[is_clock_gate [$iterm getInst]]} {
      lappend gates [list $iterm $x $y]
    } else {
      lappend others [list $iterm $x $y]
    }
  }
  if {$diameter_um eq {}} {
    set diameter_um $::env(CTS_LEAF_DIAMETER_UM)
  }
  set diameter [expr {$diameter_um * [$block getDbUnitsPerMicron]}]
  set sizes [list $::env(CTS_GATE_FANOUT) $::env(CTS_LEAF_FANOUT)]
  if {$size ne {}} {
    set sizes [list $size $size]
  }
  set clusters {}
  foreach group [list $gates $others] group_size $sizes {
    if {[llength $group] > 0} {
      set clusters [concat $clusters [cluster $group $group_size $diameter]]
    }
  }
  set clones 0
  foreach group $clusters {
    set x 0
    set y 0
    foreach load $group {
      set x [expr {$x + [lindex $load 1] / double([llength $group])}]
      set y [expr {$y + [lindex $load 2] / double([llength $group])}]
    }
    set target $gate
    if {$group ne [lindex $clusters 0]} {
      set target [odb::dbInst_create $block [$gate getMaster] [$gate getName]_[incr clones]]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$target getName]]
      $net setSigType CLOCK
      [$target findITerm GCLK] connect $net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      if {[$gate getRegion] ne "NULL"} {
        [$gate getRegion] addInst $target
      }
    }
    $target setLocation [expr {int($x)}] [expr {int($y)}]
    $target setPlacementStatus PLACED
  }
  return $clones
}

# Split the inferred gates
set clones 0
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && [lsearch $root_gates $inst] < 0} {
    incr clones [split_gate $inst]
  }
}
puts "cts: $clones clock gate clones"

# Build the leaf level below each root gate
# Only one level goes below a root gate, so the unit's clock crosses the die
# on the tree above the gates.
set total 0
foreach inst $root_gates {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [build_tree $net LEAF 1] buffers levels
  incr total $buffers
}
puts "cts: $total buffers below the [llength $root_gates] root gates"

# Clone each root gate over its leaf buffers
# A unit's leaves can span most of the die (the intake entries follow the
# intake_data pins along two edges), and one gate in their middle would drive
# over 90 fF of wire.
set root_clones 0
foreach inst $root_gates {
  incr root_clones [split_gate $inst $::env(CTS_ROOT_GATE_FANOUT) $::env(CTS_ROOT_GATE_DIAMETER_UM)]
}
puts "cts: $root_clones root gate clones"

# Build the trees above the gates
foreach net [dict values $root_nets] {
  lassign [build_tree $net TOP] buffers levels
  incr total $buffers
  puts "cts: [$net getName] [llength [clock_loads $net]] branches, $levels levels, $buffers buffers"
}
puts "cts: $total tree buffers"

# Size the gates by their load
# Gates move to the buffers' threshold voltage, since each adds its delay to
# every flop below it.
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set loads [clock_loads [[$inst findITerm GCLK] getNet]]
  if {[llength $loads] == 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set count [llength $loads]
  set load_master [[[lindex $loads 0] getInst] getMaster]
  if {[$load_master isBlock] || [string match BUF* [$load_master getName]]} {
    set drive x8DC
  } elseif {[string match ICG* [$load_master getName]]} {
    set drive [expr {$count <= 2 ? "x2" : $count <= 4 ? "x4" : "x8DC"}]
  } elseif {$count <= 3 && $span <= 10} {
    set drive x1
  } elseif {$count <= 6 && $span <= 15} {
    set drive x2
  } elseif {$count <= 10 && $span <= 25} {
    set drive x3
  } elseif {$count <= 14 && $span <= 30} {
    set drive x4
  } else {
    set drive x5
  }
  replace_cell [$inst getName] ICG${drive}_ASAP7_75t_$::env(CTS_GATE_FLAVOR)
}

# Legalise the tree and keep the root and trunk where they are
global_connect
detailed_placement
foreach buffer $fixed_buffers {
  $buffer setPlacementStatus FIRM
}

# Find the latest sink below a clock net
proc latest {net} {
  set name [$net getName]
  if {[info exists ::latest($name)]} {
    return $::latest($name)
  }
  set worst 0.0
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set child [driven_net $inst]
      set value [expr {$child eq "NULL" ? 0.0 : [latest $child]}]
    } else {
      set value [get_property [get_pins [$iterm getName]] arrival_max_rise]
    }
    set worst [expr {max($worst, $value)}]
  }
  set ::latest($name) $worst
  return $worst
}

# Collect the loads of the tree above the gates
proc top_loads {net} {
  set loads {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      set loads [concat $loads [top_loads [driven_net $inst]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Give the deepest branches a short path
# The tables behind a second gate are the latest sinks, and every other branch
# is delayed to meet them. Loads near the latest move up one level, which
# lowers that target.
if {$::env(CTS_FAST_MARGIN_PS) > 0} {
  # Time enables from the tree, since those that start at a port count from the
  # mean clock arrival
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_constraints $::env(FLOW_SDC)
  estimate_parasitics -placement
  array unset ::latest
  set trunk_net [dict get $root_nets clk]
  set candidates {}
  set clock_latest 0.0
  foreach iterm [top_loads $trunk_net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set value [latest [driven_net $inst]]
    } else {
      set value [get_property [get_pins [$iterm getName]] arrival_max_rise]
    }
    lappend candidates [list $iterm $value]
    set clock_latest [expr {max($clock_latest, $value)}]
  }
  set lifted 0
  set kept 0
  foreach candidate $candidates {
    lassign $candidate iterm value
    if {$value < $clock_latest - $::env(CTS_FAST_MARGIN_PS)} {
      continue
    }

    # Keep gates with short enable slack
    # Lifting a gate brings its clock edge about one tree level earlier, and its
    # enable loses as much setup slack. Delay moved behind a gate does the same.
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set slack [get_property [get_pins [[$inst findITerm ENA] getName]] slack_max]
      if {$slack < $::env(CTS_FAST_ENABLE_SLACK_PS)} {
        incr kept
        continue
      }
    }
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {$parent eq [dict get $root_nets clk]} {
      continue
    }
    $iterm disconnect
    $iterm connect $parent
    incr lifted
  }

  # Remove tree buffers left without loads
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set net [driven_net $inst]
      if {$net eq "NULL" || [llength [clock_loads $net]] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
    }
  }
  puts [format "cts: %d of %d loads above the gates within %s ps of the latest sink (%.1f ps) moved up one level, %d kept for their enable slack, %d tree buffers removed" \
          $lifted [llength $candidates] $::env(CTS_FAST_MARGIN_PS) $clock_latest $kept $removed]
  global_connect
  detailed_placement
}

# Delay loads by a chain of buffers
# The last step is split so that no delay buffer drives more than
# CTS_DELAY_FANOUT flops or one gate. A BUFx2 that drives a whole leaf cluster
# is twice as slow as the step that balancing counts on.
proc load_points {loads} {
  set points {}
  foreach iterm $loads {
    lassign [centre [$iterm getBBox]] x y
    lappend points [list $iterm $x $y]
  }
  return $points
}

proc add_delay {net loads steps} {
  set diameter [expr {$::env(CTS_LEAF_DIAMETER_UM) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set flops {}
  set groups {}
  set trees {}
  foreach load [load_points $loads] {
    set inst [[lindex $load 0] getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      lappend groups [list $load]
    } elseif {[string match clkbuf_* [$inst getName]]} {
      lappend trees $load
    } else {
      lappend flops $load
    }
  }
  if {[llength $trees] > 0} {
    lappend groups $trees
  }
  if {[llength $flops] > 0} {
    set groups [concat $groups [cluster $flops $::env(CTS_DELAY_FANOUT) $diameter]]
  }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [centre [$iterm getBBox]] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  for {set step 1} {$step < $steps} {incr step} {
    set net [driven_net [insert_clock_buffer $net $::env(CTS_DELAY_BUFFER) $x $y clkdelay $loads]]
  }
  foreach group $groups {
    set iterms {}
    set group_x 0
    set group_y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      lappend iterms $iterm
      set group_x [expr {$group_x + $load_x / [llength $group]}]
      set group_y [expr {$group_y + $load_y / [llength $group]}]
    }
    set master $::env(CTS_DELAY_BUFFER)
    set first [[lindex $iterms 0] getInst]
    if {[string match clkbuf_* [$first getName]]} {
      set master $::env(CTS_DELAY_TREE_BUFFER)
    } elseif {[string match ICG*DC* [[$first getMaster] getName]] || [[$first getMaster] isBlock]} {
      set master $::env(CTS_DELAY_GATE_BUFFER)
    }
    insert_clock_buffer $net $master $group_x $group_y clkdelay $iterms
  }
  incr ::delay_buffers [expr {$steps - 1 + [llength $groups]}]
}

# Count a branch's delay buffers
proc delay_steps {needed chained rounding} {
  if {$chained} {
    return [expr {max(0, int(floor($needed / $::delay_middle + $rounding)))}]
  }
  if {$needed < (1.0 - $rounding) * $::delay_last} {
    return 0
  }
  return [expr {1 + max(0, int(floor(($needed - $::delay_last) / $::delay_middle + $rounding)))}]
}

proc delay_estimate {steps chained} {
  if {$steps <= 0} {
    return 0.0
  }
  if {$chained} {
    return [expr {$steps * $::delay_middle}]
  }
  return [expr {$::delay_last + ($steps - 1) * $::delay_middle}]
}

# Find the early gates
# Macro gates are clocked CTS_EARLY_PS early and the gates of the input port
# registers CTS_PORT_EARLY_PS early, because their hold is set by the macros'
# hold time and by the ports' zero minimum input delay, and their setup slack
# is ample. Sign-off holds port registers within 62.5 ps of the mean clock
# arrival, so they move less than the macro gates.
proc drives_macro {net} {
  foreach iterm [clock_loads $net] {
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      return 1
    }
    if {[string match clkdelay_* [$load getName]] && [drives_macro [driven_net $load]]} {
      return 1
    }
  }
  return 0
}

proc drives_tree {net} {
  foreach iterm [clock_loads $net] {
    set load [$iterm getInst]
    if {[string match clkbuf_* [$load getName]] || [[$load getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc early_ps {inst} {
  if {[drives_macro [driven_net $inst]]} {
    return $::env(CTS_EARLY_PS)
  }
  foreach pattern $::env(CTS_EARLY_GATES) {
    if {[string match $pattern [$inst getName]]} {
      return $::env(CTS_PORT_EARLY_PS)
    }
  }
  return 0
}

# Check a root gate's enable slack
proc enable_keeps {inst delay} {
  if {![string match ICG* [[$inst getMaster] getName]] || $::env(CTS_BEHIND_SLACK_PS) < 0} {
    return 0
  }
  set slack [get_property [get_pins [[$inst findITerm ENA] getName]] slack_max]
  return [expr {$slack - $delay >= $::env(CTS_BEHIND_SLACK_PS)}]
}

# Delay the early branches below a net
# Tree buffers get no delay at their inputs, since a small buffer in front of
# a large one also slows its edge and the delay overshoots.
proc balance {net target shift rounding {above 1}} {
  set driver_master ""
  set chained 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_master [[[$iterm getInst] getMaster] getName]
      set chained [string match clkdelay_* [[$iterm getInst] getName]]
    }
  }
  set early {}
  set below {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {!([string match BUF* $master] || [string match ICG* $master])} {
      if {[string match BUF* $driver_master]} {
        set latency [get_property [get_pins [$iterm getName]] arrival_max_rise]
        set steps [delay_steps [expr {$target - $latency - $shift}] $chained $rounding]
        if {$steps > 0} {
          dict lappend early $steps $iterm
        }
      }
      continue
    }
    set child [driven_net $inst]
    if {$child eq "NULL"} {
      continue
    }
    set child_target $target
    set steps 0
    set gate_chained $chained
    if {[string match ICG* $master]} {
      set early_by [early_ps $inst]
      if {$early_by > 0} {
        set child_target [expr {min($target, $::clock_target - $early_by)}]
      }
      set gated_loads [clock_loads $child]
      if {$above && [llength $gated_loads] > 0} {
        set gate_chained [string match clkdelay_* [[[lindex $gated_loads 0] getInst] getName]]
      }
      set steps [delay_steps [expr {$child_target - [latest $child] - $shift}] $gate_chained $rounding]
    }
    if {$steps > 0 && $above && ($steps > 1 || $gate_chained || ![drives_tree $child]
                                 || [enable_keeps $inst $::delay_last])} {
      lappend below [list $inst $steps]
    } elseif {$steps > 0} {
      dict lappend early $steps $iterm
    }
    balance $child $child_target [expr {$shift + [delay_estimate $steps $gate_chained]}] $rounding \
      [expr {$above && ![string match ICG* $master]}]
  }
  dict for {steps loads} $early {
    add_delay $net $loads $steps
  }

  # Delay the root gates on their gated side
  # Delay buffers in front of a root gate run while its unit sleeps, so they
  # go behind the gate, which then drives one buffer and shrinks. The small
  # gate and its new buffer add about one step, so the chain is a step shorter.
  foreach item $below {
    lassign $item inst steps
    set child [driven_net $inst]
    set loads [clock_loads $child]
    if {[drives_tree $child] && ![string match clkdelay_* [[[lindex $loads 0] getInst] getName]]} {
      incr steps -1
    }
    add_delay $child $loads $steps
    if {[llength [clock_loads $child]] == 1 && [string match *DC* [[$inst getMaster] getName]]} {
      replace_cell [$inst getName] ICGx2_ASAP7_75t_$::env(CTS_GATE_FLAVOR)
    }
  }
}

# Measure the delay buffers
proc measure_delays {} {
  set last {}
  set middle {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkdelay_* [$inst getName]] || [[$inst getMaster] getName] ne $::env(CTS_DELAY_BUFFER)} {
      continue
    }
    set net [driven_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set input [get_property [get_pins [[$inst findITerm A] getName]] arrival_max_rise]
    set output 0.0
    set inside 0
    foreach iterm [clock_loads $net] {
      set output [expr {max($output, [get_property [get_pins [$iterm getName]] arrival_max_rise])}]
      if {[string match clkdelay_* [[$iterm getInst] getName]]} {
        set inside 1
      }
    }
    if {$inside} {
      lappend middle [expr {$output - $input}]
    } else {
      lappend last [expr {$output - $input}]
    }
  }
  if {[llength $last] >= 10} {
    set ::delay_last [lindex [lsort -real $last] [expr {[llength $last] / 2}]]
  }
  if {[llength $middle] >= 10} {
    set ::delay_middle [lindex [lsort -real $middle] [expr {[llength $middle] / 2}]]
  }
}

# Keep each gate beside its only buffer
# In the crowded channels between the state banks, legalisation can leave a
# gate clone 20 to 30 um from the one buffer that it drives. A small gate then
# drives that wire far more slowly than the placement estimate shows (60 ps
# routed in run R18, where the estimate gave about 20), and its flops were the
# latest. The buffer moves beside the gate and drives the long wire instead.
proc tighten_gates {} {
  set block [ord::get_db_block]
  set limit [expr {$::env(CTS_GATE_LOAD_UM) * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set net [driven_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set loads [clock_loads $net]
    if {[llength $loads] != 1} {
      continue
    }
    set load [[lindex $loads 0] getInst]
    if {![string match BUF* [[$load getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] gate_x gate_y
    lassign [$load getLocation] load_x load_y
    if {abs($gate_x - $load_x) + abs($gate_y - $load_y) <= $limit} {
      continue
    }
    $load setLocation [expr {$gate_x + [[$inst getMaster] getWidth]}] $gate_y
    $load setPlacementStatus PLACED
    incr moved
  }
  if {$moved > 0} {
    detailed_placement
  }
  puts "cts: $moved buffers moved beside the gate that drives them"
}

# Balance each clock to its latest sink
# Later rounds keep the first round's target, so that a branch that overshoots
# does not raise the target for the whole clock.
tighten_gates
set_propagated_clock [all_clocks]
set delay_last $::env(CTS_DELAY_STEP_PS)
set delay_middle $::env(CTS_DELAY_STEP_PS)
set targets {}
for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  array unset ::latest
  set delay_buffers 0
  set rounding 0.0
  if {$round > 1} {
    measure_delays
    set rounding $::env(CTS_DELAY_ROUNDING)
  }
  foreach {port net} $root_nets {
    if {![dict exists $targets $port]} {
      dict set targets $port [latest $net]
    }
    set clock_target [dict get $targets $port]
    puts [format "cts: round %d, %s latest %.1f ps, target %.1f ps, delay %.1f ps to a load, %.1f ps to a buffer" \
            $round $port [latest $net] $clock_target $delay_last $delay_middle]
    balance $net $clock_target 0.0 $rounding
  }
  puts "cts: round $round added $delay_buffers delay buffers"
  global_connect
  detailed_placement
  tighten_gates
}
estimate_parasitics -placement

# Reorder the scan chains by leaf clock net
# Consecutive flops on one leaf net see no skew, so shift hold needs no buffer.
# Between leaf nets the chain prefers a later launch than capture.
proc is_data_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc next_scan_pin {net depth} {
  if {$net eq "NULL" || $depth > 64} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[is_data_buffer $inst]} {
      set found [next_scan_pin [driven_net $inst] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc clock_changes {members} {
  set changes 0
  set previous ""
  foreach inst $members {
    set net [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $net ne $previous} {
      incr changes
    }
    set previous $net
  }
  return $changes
}

proc chain_length {members} {
  set length 0
  set from ""
  foreach inst $members {
    if {$from ne ""} {
      set length [expr {$length + [distance $from [$inst getLocation]]}]
    }
    set from [$inst getLocation]
  }
  return $length
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order flops from a point, each next flop the nearest
proc nearest_order {flops from} {
  set ordered {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $flops {
      set gap [distance $from [$inst getLocation]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend ordered $inst
    set from [$inst getLocation]
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

proc order_chain {members penalty} {
  set first [lindex $members 0]
  set last [lindex $members end]
  set groups {}
  set latency {}
  foreach inst [lrange $members 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  dict for {net flops} $groups {
    set sum 0.0
    foreach inst $flops {
      set sum [expr {$sum + [get_property [get_pins [[$inst findITerm CLK] getName]] arrival_max_rise]}]
    }
    dict set latency $net [expr {$sum / [llength $flops]}]
  }
  set first_net [[[$first findITerm CLK] getNet] getName]
  set last_net [[[$last findITerm CLK] getNet] getName]
  set current_latency [get_property [get_pins [[$first findITerm CLK] getName]] arrival_max_rise]
  set ordered [list $first]
  set from [$first getLocation]

  # Finish the first flop's leaf net
  if {[dict exists $groups $first_net] && $first_net ne $last_net} {
    set ordered [concat $ordered [nearest_order [dict get $groups $first_net] $from]]
    set from [[lindex $ordered end] getLocation]
    set current_latency [dict get $latency $first_net]
    dict unset groups $first_net
  }

  # Visit the other leaf nets, the last flop's net at the end
  set tail {}
  if {[dict exists $groups $last_net]} {
    set tail [dict get $groups $last_net]
    dict unset groups $last_net
  }
  while {[dict size $groups] > 0} {
    set best ""
    set best_cost inf
    dict for {net flops} $groups {
      set gap inf
      foreach inst $flops {
        set gap [expr {min($gap, [distance $from [$inst getLocation]])}]
      }
      set late [expr {max(0.0, [dict get $latency $net] - $current_latency)}]
      set cost [expr {$gap + $penalty * $late}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    set ordered [concat $ordered [nearest_order [dict get $groups $best] $from]]
    set from [[lindex $ordered end] getLocation]
    set current_latency [dict get $latency $best]
    dict unset groups $best
  }
  set ordered [concat $ordered [nearest_order $tail $from]]
  lappend ordered $last
  return $ordered
}

# Trace, reorder and restitch each chain
set penalty [expr {$::env(CTS_SCAN_LATENCY_PENALTY_UM) * $dbu}]
set stitched 0
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    dict set chains $chain $bterm
  }
}
foreach chain [lsort -integer [dict keys $chains]] {
  set members {}
  set si [next_scan_pin [[dict get $chains $chain] getNet] 0]
  while {$si ne ""} {
    set inst [$si getInst]
    lappend members $inst
    if {[llength $members] > 100000} {
      error "cts: scan chain $chain does not end"
    }
    set si [next_scan_pin [[$inst findITerm QN] getNet] 0]
  }
  if {[llength $members] < 3} {
    puts "cts: scan chain $chain has [llength $members] flops, left as it is"
    continue
  }
  set before [clock_changes $members]
  set ordered [order_chain $members $penalty]
  if {[llength [lsort -unique $ordered]] != [llength $members]} {
    error "cts: scan chain $chain lost flops in reordering"
  }
  set previous [lindex $ordered 0]
  foreach inst [lrange $ordered 1 end] {
    set source [[$previous findITerm QN] getNet]
    set si [$inst findITerm SI]
    if {[$si getNet] ne $source} {
      $si disconnect
      $si connect $source
      incr stitched
    }
    set previous $inst
  }
  puts [format "cts: scan chain %d, %d flops, clock net changes %d before, %d after, length %.0f um before, %.0f um after" \
          $chain [llength $members] $before [clock_changes $ordered] [um [chain_length $members]] [um [chain_length $ordered]]]
}
puts "cts: $stitched scan inputs restitched"

# Remove buffers left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_data_buffer $inst] || [string match clk* [$inst getName]]} {
      continue
    }
    set net [driven_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [clock_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "cts: removed $removed buffers without loads"

# Time with the built trees
# Read the constraints again, because port delays follow the mean clock
# arrival, which only a built tree gives.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Repair setup, then hold at both corners
# Hold is repaired to a margin, since the SRAM views are typical only and
# sign-off extracts the wires afresh. The case analysis on scan_en and
# test_mode is lifted for the slew and capacitance repair, because the gate
# clones hang their SE pins on those nets without buffers.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100

# Report short root gate enables
set short 0
set worst inf
foreach port {clk reg_clk} {
  foreach iterm [top_loads [dict get $root_nets $port]] {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst]} {
      continue
    }
    set slack [get_property [get_pins [[$inst findITerm ENA] getName]] slack_max]
    set worst [expr {min($worst, $slack)}]
    if {$slack < $::env(CTS_BEHIND_SLACK_PS)} {
      incr short
      puts [format "cts: root gate %s enable slack %.1f ps" [$inst getName] $slack]
    }
  }
}
puts [format "cts: %d root gates with enable slack under %s ps, worst %.1f ps" $short $::env(CTS_BEHIND_SLACK_PS) $worst]

# Free the hold buffers for hold repair
# The platform bars every *xp* cell, and the hold buffers with them, so hold
# repair would otherwise string BUFx2 cells of about half their delay.
unset_dont_use $::env(CTS_HOLD_BUFFERS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_dont_use $::env(DONT_USE_CELLS)

# Legalise and connect the new cells
detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/cts.odb
puts "cts: wrote $flow_dir/cts.odb"

# Report timing
estimate_parasitics -placement
set stage cts
source [file dirname [info script]]/stage_report.tcl
