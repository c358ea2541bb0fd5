# Power of the clock tree above the gates
read_db $::env(POWER_ODB)

# Read the libraries, constraints, parasitics and activity
# The parasitics variable stays set to spef, global_route or placement for the
# reports below.
set power_label clock_power
set parasitics [expr {[info exists ::env(POWER_PARASITICS)] ? $::env(POWER_PARASITICS) : "placement"}]
set route_source "the global routes in the database"
source [file dirname [info script]]/power_setup.tcl
puts "clock_power: activity from $::env(POWER_SAIF)"
report_activity_annotation
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Classify a cell on the tree above the gates
proc kind_of {inst depth} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return "root gate clones"
  }
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return "other loads"
  }
  if {[string match *_root_* $name]} {
    return "root buffer"
  }
  if {[string match clk_trunk_* $name]} {
    return "trunk buffers"
  }
  if {[string match clkbuf_* $name]} {
    return "tree buffers, level $depth"
  }
  if {[string match clkdelay_* $name]} {
    return "delay buffers"
  }
  return "other buffers"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk each tree down to its first gates
proc walk {port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set ::port_net($port) $start
  set queue [list [list $start "" 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net branch depth
    lappend ::nets($port) [list $net $branch]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[info exists ::cell_kind($name)]} {
        continue
      }
      set level $depth
      if {[string match clkbuf_* $name]} {
        incr level
      }
      set kind [kind_of $inst $level]
      set cell_branch $branch
      if {$kind in {"root buffer" "trunk buffers"}} {
        set cell_branch "root and trunk"
      } elseif {$branch in {"" "root and trunk"}} {
        set cell_branch $name
      }
      set ::cell_kind($name) $kind
      set ::cell_branch($name) $cell_branch
      lappend ::cells($port) $inst
      if {$kind eq "root gate clones"} {
        lappend ::clone_list($port) $inst
        continue
      }
      if {$kind eq "other loads"} {
        continue
      }
      set child [output_net $inst]
      if {$child ne "NULL"} {
        lappend queue [list $child $cell_branch $level]
      }
    }
  }
}

# Find what each delay buffer feeds
proc feeds {inst} {
  set found {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    switch -- $::cell_kind([$load getName]) {
      "root gate clones" {lappend found gates}
      "other loads" {lappend found flops}
      default {set found [concat $found [feeds $load]]}
    }
  }
  return [lsort -unique $found]
}

proc feeding_clones {inst} {
  set found {}
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    switch -- $::cell_kind([$load getName]) {
      "root gate clones" {lappend found [$load getName]}
      "other loads" {}
      default {set found [concat $found [feeding_clones $load]]}
    }
  }
  return $found
}

proc gate_of {port clone} {
  dict for {gate insts} $::gates($port) {
    foreach inst $insts {
      if {[$inst getName] eq $clone} {
        return $gate
      }
    }
  }
  return $clone
}

foreach port {clk reg_clk} {
  set ::nets($port) {}
  set ::cells($port) {}
  set ::clone_list($port) {}
  walk $port
  foreach inst $::cells($port) {
    if {$::cell_kind([$inst getName]) eq "delay buffers"} {
      set ::cell_kind([$inst getName]) [dict get {gates "delay buffers, to gates" flops "delay buffers, to flops"
        "flops gates" "delay buffers, to both"} [join [feeds $inst]]]
    }
  }

  # Group the clones by the root gate that they were cloned from
  set ::gates($port) {}
  set names [lmap inst $::clone_list($port) {$inst getName}]
  foreach inst $::clone_list($port) {
    set gate [$inst getName]
    if {[regexp {^(.*)_[0-9]+$} $gate -> base] && $base in $names} {
      set gate $base
    }
    dict lappend ::gates($port) $gate $inst
  }
  puts "clock_power: $port: [llength $::cells($port)] cells and [llength $::nets($port)] nets above the first gates,\
    [llength $::clone_list($port)] clones of [dict size $::gates($port)] root gates"
}

# Take each tree cell's power
# Switching power is booked on the net's driver.
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {[info exists ::cell_kind($name)]} {
    set ::cell_power($name) [lrange [sta::instance_power $cell $scene] 0 2]
  }
}
set wanted {}
foreach port {clk reg_clk} {
  foreach item $::nets($port) {
    dict set wanted [[lindex $item 0] getName] 1
  }
}
set sta_nets {}
foreach net [get_nets *] {
  set name [[sta::sta_to_db_net $net] getName]
  if {[dict exists $wanted $name]} {
    dict set sta_nets $name $net
  }
}
if {[dict size $sta_nets] != [dict size $wanted]} {
  error "clock_power: the timer has [dict size $sta_nets] of the [dict size $wanted] tree nets"
}
puts "clock_power: power of [array size ::cell_power] cells taken"

# Measure one net's wire
# Routes give their own length. A placement estimate gives capacitance only,
# so the length is that capacitance at the clock wire's capacitance per um.
proc net_wire {net} {
  set sta_net [dict get $::sta_nets [$net getName]]
  set wire_cap [$sta_net wire_capacitance $::scene max]
  set pin_cap [$sta_net pin_capacitance $::scene max]
  set source ""
  if {[$net getWire] ne "NULL"} {
    set source -detailed_route
  } elseif {$::parasitics eq "global_route"} {
    set source -global_route
  }
  if {$source ne ""} {
    utl::redirectStringBegin
    report_wire_length -net [$net getName] $source
    set log [utl::redirectStringEnd]
    if {![regexp {wire length: ([0-9.]+)um} $log -> length]} {
      error "clock_power: no wire length for [$net getName] in '$log'"
    }
  } else {
    set length [expr {$wire_cap / [est::wire_clk_capacitance $::scene] * 1e6}]
  }
  return [list $length $wire_cap $pin_cap]
}

proc mw {value} {
  return [format %.4f [expr {$value * 1e3}]]
}

proc add {list values} {
  return [lmap total $list value $values {expr {$total + $value}}]
}

# Report each clock
set kinds_order {"root buffer" "trunk buffers"}
foreach port {clk reg_clk} {
  puts "clock_power: ===== $port, tree above the first gates, $parasitics parasitics, mW ====="

  # Sum the cells by kind
  array unset sum
  array unset count
  array unset masters
  set levels {}
  foreach inst $::cells($port) {
    set name [$inst getName]
    set kind $::cell_kind($name)
    if {[regexp {level ([0-9]+)} $kind -> level]} {
      lappend levels $level
    }
    if {![info exists sum($kind)]} {
      set sum($kind) {0.0 0.0 0.0}
      set count($kind) 0
      set masters($kind) {}
    }
    set sum($kind) [add $sum($kind) $::cell_power($name)]
    incr count($kind)
    dict incr masters($kind) [[$inst getMaster] getName]
  }
  set kinds {"root buffer" "trunk buffers"}
  foreach level [lsort -integer -unique $levels] {
    lappend kinds "tree buffers, level $level"
  }
  lappend kinds "delay buffers, to gates" "delay buffers, to both" "delay buffers, to flops" "other buffers" \
    "root gate clones" "other loads"
  puts [format "clock_power: %-26s %6s %9s %9s %9s %9s  %s" kind cells internal switching leakage total masters]
  set tree {0.0 0.0 0.0}
  set tree_cells 0
  foreach kind $kinds {
    if {![info exists sum($kind)]} {
      continue
    }
    lassign $sum($kind) internal switching leakage
    set names [lmap {master number} [dict get $masters($kind)] {string cat "$master $number"}]
    puts [format "clock_power: %-26s %6d %9s %9s %9s %9s  %s" $kind $count($kind) [mw $internal] [mw $switching] \
            [mw $leakage] [mw [expr {$internal + $switching + $leakage}]] [join [lsort $names] ", "]]
    if {$kind ni {"root gate clones" "other loads"}} {
      set tree [add $tree $sum($kind)]
      incr tree_cells $count($kind)
    }
  }
  lassign $tree internal switching leakage
  puts [format "clock_power: %-26s %6d %9s %9s %9s %9s" "buffers and inverters" $tree_cells [mw $internal] \
          [mw $switching] [mw $leakage] [mw [expr {$internal + $switching + $leakage}]]]
  if {[info exists sum(root\ gate\ clones)]} {
    set both [add $tree $sum(root\ gate\ clones)]
    lassign $both internal switching leakage
    puts [format "clock_power: %-26s %6d %9s %9s %9s %9s" "with the gate clones" \
            [expr {$tree_cells + $count(root\ gate\ clones)}] [mw $internal] [mw $switching] [mw $leakage] \
            [mw [expr {$internal + $switching + $leakage}]]]
  }

  # Split switching power by wire and pins
  # The port's own net has no driving cell and so no switching power. Its wire
  # is listed on its own.
  set wire_total {0.0 0.0 0.0 0.0 0.0}
  array unset branch_wire
  foreach item $::nets($port) {
    lassign $item net branch
    lassign [net_wire $net] length wire_cap pin_cap
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts [format "clock_power: port net %s: %.1f um, wire %.2f fF, pins %.2f fF, switching not booked" \
              [$net getName] $length [expr {$wire_cap * 1e15}] [expr {$pin_cap * 1e15}]]
      continue
    }
    set switching [lindex $::cell_power([[$driver getInst] getName]) 1]
    set share [expr {$wire_cap + $pin_cap > 0 ? $wire_cap / ($wire_cap + $pin_cap) : 0.0}]
    set values [list $length $wire_cap $pin_cap [expr {$switching * $share}] [expr {$switching * (1 - $share)}]]
    set wire_total [add $wire_total $values]
    if {![info exists branch_wire($branch)]} {
      set branch_wire($branch) {0.0 0.0 0.0 0.0 0.0}
    }
    set branch_wire($branch) [add $branch_wire($branch) $values]
  }
  lassign $wire_total length wire_cap pin_cap wire_power pin_power
  puts [format "clock_power: %-26s %6s %9s %9s %9s %9s %9s" nets "" "length um" "wire fF" "pins fF" "sw wire" "sw pins"]
  puts [format "clock_power: %-26s %6d %9.1f %9.2f %9.2f %9s %9s" "nets above the gates" \
          [expr {[llength $::nets($port)] - 1}] $length [expr {$wire_cap * 1e15}] [expr {$pin_cap * 1e15}] \
          [mw $wire_power] [mw $pin_power]]

  # Sum each top-level branch
  array unset branch_sum
  array unset branch_cells
  array unset branch_clones
  foreach inst $::cells($port) {
    set name [$inst getName]
    set branch $::cell_branch($name)
    if {![info exists branch_sum($branch)]} {
      set branch_sum($branch) {0.0 0.0 0.0}
      set branch_clones($branch) {0.0 0.0 0.0}
      set branch_cells($branch) {0 0 0}
    }
    switch -- $::cell_kind($name) {
      "root gate clones" {
        set branch_clones($branch) [add $branch_clones($branch) $::cell_power($name)]
        lset branch_cells($branch) 1 [expr {[lindex $branch_cells($branch) 1] + 1}]
      }
      "other loads" {
        lset branch_cells($branch) 2 [expr {[lindex $branch_cells($branch) 2] + 1}]
      }
      default {
        set branch_sum($branch) [add $branch_sum($branch) $::cell_power($name)]
        lset branch_cells($branch) 0 [expr {[lindex $branch_cells($branch) 0] + 1}]
      }
    }
  }
  puts [format "clock_power: %-26s %6s %6s %9s %9s %9s %9s %9s %9s %9s" branch buffers clones internal switching \
          leakage total "clone int" "wire um" "wire fF"]
  foreach branch [concat [list "root and trunk"] [lsort [lsearch -all -inline -not [array names branch_sum] "root and trunk"]]] {
    if {![info exists branch_sum($branch)]} {
      continue
    }
    lassign $branch_sum($branch) internal switching leakage
    set clones [lindex $branch_clones($branch) 0]
    set wire [expr {[info exists branch_wire($branch)] ? $branch_wire($branch) : {0.0 0.0 0.0 0.0 0.0}}]
    set label $branch
    if {[lindex $branch_cells($branch) 2] > 0} {
      append label " (+[lindex $branch_cells($branch) 2] other loads)"
    }
    puts [format "clock_power: %-26s %6d %6d %9s %9s %9s %9s %9s %9.1f %9.2f" $label [lindex $branch_cells($branch) 0] \
            [lindex $branch_cells($branch) 1] [mw $internal] [mw $switching] [mw $leakage] \
            [mw [expr {$internal + $switching + $leakage}]] [mw $clones] [lindex $wire 0] [expr {[lindex $wire 1] * 1e15}]]
  }

  # List the root gates with their clones
  puts [format "clock_power: %-48s %6s %9s %9s %9s" "root gate" clones internal switching leakage]
  foreach gate [lsort [dict keys $::gates($port)]] {
    set total {0.0 0.0 0.0}
    foreach inst [dict get $::gates($port) $gate] {
      set total [add $total $::cell_power([$inst getName])]
    }
    puts [format "clock_power: gate %-43s %6d %9s %9s %9s" $gate [llength [dict get $::gates($port) $gate]] \
            [mw [lindex $total 0]] [mw [lindex $total 1]] [mw [lindex $total 2]]]
  }

  # List the delay buffers in front of the root gates
  foreach inst $::cells($port) {
    set name [$inst getName]
    if {[string match "delay buffers, to gates" $::cell_kind($name)]} {
      set fed [lsort -unique [lmap clone [feeding_clones $inst] {gate_of $port $clone}]]
      puts [format "clock_power: delay %-16s %-20s %9s  %s" $name [[$inst getMaster] getName] \
              [mw [expr [join $::cell_power($name) +]]] [join $fed " "]]
    }
  }

  # List the other tree cells
  foreach inst $::cells($port) {
    if {$::cell_kind([$inst getName]) in {"other buffers" "other loads"}} {
      puts "clock_power: other cell [$inst getName] ([[$inst getMaster] getName]) in $::cell_branch([$inst getName])"
    }
  }
}
puts "clock_power: done"
