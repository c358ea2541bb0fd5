# Clock trees
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/placed.odb
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, which no tree wire has; the
# trunk and branches run on M5 and above, at 19 ohm/um.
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

# Find the gates on each clock's root net
# These are the RTL's unit, table, port and macro gates; the gates that
# synthesis inferred for single registers hang below them.
set root_gates {}
foreach port {clk reg_clk} {
  foreach iterm [clock_loads [[$block findBTerm $port] getNet]] {
    if {[is_clock_gate [$iterm getInst]]} {
      lappend root_gates [$iterm getInst]
    }
  }
}
puts "cts: [llength $root_gates] clock gates on the root nets"

# Place the root gates at their branch points
# A gate at the centroid of its loads starts its unit's tree in the middle of
# the unit, and a macro gate lands beside its macro's clock pin.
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
detailed_placement

# Insert a clock buffer and return it
# The buffer takes the given loads of the net, or all of them.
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
# The port then drives one input, and the root buffer drives the trunk.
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

# Run the core clock's trunk to the middle of its sinks
# The trunk runs west from the root buffer, then north or south, with a
# buffer at every trunk step, and the tree starts from its far end.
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
# Each cut halves the loads across the longer side of their box, until a
# cluster has at most size loads within a box of side diameter.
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
# Leaf buffers each drive one cluster of sinks; branch buffers each drive one
# cluster of the level below, until the net's driver has few enough loads.
proc build_tree {net level} {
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
    if {[llength $clusters] == 1} {
      break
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

# Build a tree on every clock net
# Every gate output gets one, unless its gate can drive its few loads itself.
# The roots' loads are mostly gates spread over the die, so their trees start
# at the branch level.
set tree_nets {}
foreach net [dict values $root_nets] {
  lappend tree_nets $net BRANCH
}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL" && [llength [clock_loads $gclk]] > 1} {
      lappend tree_nets $gclk LEAF
    }
  }
}
set total 0
foreach {net level} $tree_nets {
  lassign [build_tree $net $level] buffers levels
  incr total $buffers
  if {$buffers > 0} {
    puts "cts: [$net getName] [llength [clock_loads $net]] branches, $levels levels, $buffers buffers"
  }
}
puts "cts: [expr {[llength $tree_nets] / 2}] clock nets, $total tree buffers"

# Size the gates by their load
# Every gate drives one cluster of flops or gates, so its drive follows the
# number of loads and how far they spread. Gates move to the buffers'
# threshold voltage, since each adds its delay to every flop below it.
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
  if {[string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set drive x8DC
  } elseif {$count <= 3 && $span <= 10} {
    set drive x1
  } elseif {$count <= 8 && $span <= 20} {
    set drive x2
  } elseif {$count <= 16 && $span <= 30} {
    set drive x3
  } else {
    set drive x4
  }
  replace_cell [$inst getName] ICG${drive}_ASAP7_75t_$::env(CTS_GATE_FLAVOR)
}

# Legalise the tree and keep the root and trunk where they are
global_connect
detailed_placement
foreach buffer $fixed_buffers {
  $buffer setPlacementStatus FIRM
}

# Find the latest sink below a clock net, and count the sinks
proc latest {net} {
  set name [$net getName]
  if {[info exists ::latest($name)]} {
    return $::latest($name)
  }
  set worst 0.0
  set count 0
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set child [driven_net $inst]
      if {$child eq "NULL"} {
        continue
      }
      set value [latest $child]
      incr count $::sink_count([$child getName])
    } else {
      set value [get_property [get_pins [$iterm getName]] arrival_max_rise]
      incr count
    }
    set worst [expr {max($worst, $value)}]
  }
  set ::latest($name) $worst
  set ::sink_count($name) $count
  return $worst
}

# Delay the given loads of a net by a number of delay buffers
proc add_delay {net loads steps} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [centre [$iterm getBBox]] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  for {set step 0} {$step < $steps} {incr step} {
    set net [driven_net [insert_clock_buffer $net $::env(CTS_DELAY_BUFFER) $x $y clkdelay $loads]]
  }
  incr ::delay_buffers $steps
}

# Delay every early branch below a net
# A branch of at least CTS_BALANCE_SINKS sinks whose latest sink is a whole
# delay step or more before the target gets that many delay buffers at its
# input, and its own branches are then judged with that delay added. Flops are
# not delayed one by one: buffers on the leaf nets load the leaf drivers and
# make every flop of the cluster later.
proc balance {net target shift} {
  set step $::env(CTS_DELAY_STEP_PS)
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {!([string match BUF* $master] || [string match ICG* $master])} {
      continue
    }
    set child [driven_net $inst]
    if {$child eq "NULL" || $::sink_count([$child getName]) < $::env(CTS_BALANCE_SINKS)} {
      continue
    }
    set steps [expr {int(($target - [latest $child] - $shift) / $step)}]
    if {$steps > 0} {
      add_delay $net [list $iterm] $steps
    }
    balance $child $target [expr {$shift + max(0, $steps) * $step}]
  }
}

# Balance each clock to its latest sink
# Each round measures afresh, so the second takes up what the first one's
# delay buffers and legalisation moved.
set_propagated_clock [all_clocks]
for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  array unset ::latest
  array unset ::sink_count
  set delay_buffers 0
  foreach {port net} $root_nets {
    set target [latest $net]
    balance $net $target 0.0
    puts [format "cts: round %d, %s balanced to %.1f ps" $round $port $target]
  }
  puts "cts: round $round added $delay_buffers delay buffers"
  global_connect
  detailed_placement
}

# Time with the built trees
# The constraints are read again so that port delays follow the mean clock
# arrival, which only a built tree gives.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Repair setup, then hold at both corners
# Hold is repaired to a margin, since the SRAM views are typical only and
# sign-off extracts the wires afresh.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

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
