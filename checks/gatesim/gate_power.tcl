# Power below each root clock gate
read_db $::env(POWER_ODB)

# Read the libraries, constraints, parasitics and activity
# Without POWER_SPEF the wires are always estimated from placement.
set power_label gate_power
set parasitics placement
source [file dirname [info script]]/power_setup.tcl
puts "gate_power: activity from $::env(POWER_SAIF)"

# Find the root gates
set block [ord::get_db_block]
proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]}
}
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc find_roots {net} {
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend ::roots $inst
    } elseif {[is_buffer $inst]} {
      set ::part([$inst getName]) above
      set output [output_net $inst]
      if {$output ne "NULL"} {
        find_roots $output
      }
    }
  }
}
set roots {}
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "gate_power: FAIL, no net on clock port $port"
    exit 1
  }
  find_roots [$bterm getNet]
}
if {[llength $roots] == 0} {
  puts "gate_power: FAIL, no clock gate on the root nets"
  exit 1
}

# Group each clone with its gate
foreach inst $roots {
  set names([$inst getName]) 1
}
set groups {}
foreach inst $roots {
  set name [$inst getName]
  if {[regexp {^(.*)_[0-9]+$} $name -> base] && [info exists names($base)]} {
    set name $base
  }
  dict lappend groups $name $inst
}
puts "gate_power: [llength $roots] root gate instances in [dict size $groups] gates"

# Mark the clock network below each gate
proc mark_below {net group} {
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists ::part($name)]} {
      continue
    }
    set ::owner($name) $group
    if {[is_gate $inst]} {
      set ::part($name) gates
    } elseif {[is_buffer $inst]} {
      set ::part($name) tree
    } elseif {[[$inst getMaster] isBlock]} {
      set ::part($name) macro
      continue
    } else {
      set ::part($name) registers
      dict incr ::flops $group
      continue
    }
    set output [output_net $inst]
    if {$output ne "NULL"} {
      mark_below $output $group
    }
  }
}
set flops {}
dict for {group clones} $groups {
  dict set flops $group 0
  foreach inst $clones {
    set ::part([$inst getName]) gates
    set ::owner([$inst getName]) $group
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
      mark_below $gclk $group
    }
  }
}

# Trace each logic cell back to the registers that drive it
# A logic cell toggles only when one of its source registers or macros
# changes, so its power is shared equally between the gates of those
# sources. Sources outside every root gate count as ungated, input ports as
# ports.
proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]
}
proc net_sources {net} {
  if {[info exists ::sources($net)]} {
    return $::sources($net)
  }
  set ::sources($net) {}
  set found {}
  if {[llength [$net getBTerms]] > 0} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        dict set found ports 1
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      if {[info exists ::owner($name)]} {
        dict set found $::owner($name) 1
      } else {
        dict set found ungated 1
      }
    } elseif {![info exists ::part($name)]} {
      foreach group [cell_sources $inst] {
        dict set found $group 1
      }
    }
  }
  set ::sources($net) [dict keys $found]
  return $::sources($net)
}
proc cell_sources {inst} {
  set name [$inst getName]
  if {[info exists ::cell_groups($name)]} {
    return $::cell_groups($name)
  }
  set ::cell_groups($name) {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach group [net_sources [$iterm getNet]] {
        dict set found $group 1
      }
    }
  }
  if {[dict size $found] == 0} {
    dict set found constant 1
  }
  set ::cell_groups($name) [dict keys $found]
  return $::cell_groups($name)
}
interp recursionlimit {} 100000

# Sum the power of each part by gate
proc add {key power} {
  if {![info exists ::sum($key)]} {
    set ::sum($key) 0.0
  }
  set ::sum($key) [expr {$::sum($key) + $power}]
}
foreach key {above ungated macros} {
  set sum($key) 0.0
}
set scene [sta::cmd_scene]
set cells 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set power [lindex [sta::instance_power $cell $scene] 3]
  incr cells
  if {[[$inst getMaster] isBlock]} {
    add macros $power
  }
  if {[info exists ::part($name)] && $::part($name) eq "above"} {
    add above $power
  } elseif {[info exists ::owner($name)]} {
    add $::owner($name),$::part($name) $power
  } elseif {[[$inst getMaster] isBlock]} {
    continue
  } elseif {[is_register $inst] || [is_gate $inst] || [info exists ::part($name)]} {
    add ungated $power
  } else {
    set share [cell_sources $inst]
    foreach group $share {
      add $group,logic [expr {$power / [llength $share]}]
    }
  }
}
puts "gate_power: $cells cells summed"

# Measure each gate's open fraction
# A gated clock that the activity file does not annotate stops the run, since
# its figure would be invented.
proc open_fraction {clones} {
  set sum 0.0
  foreach inst $clones {
    set name [$inst getName]
    lassign [get_property [get_pins $name/CLK] activity] clock_density
    lassign [get_property [get_pins $name/GCLK] activity] gated_density duty origin
    if {$origin ne "saif"} {
      puts "gate_power: FAIL, $name/GCLK has activity from $origin, not from the activity file"
      exit 1
    }
    if {$clock_density <= 0} {
      puts "gate_power: FAIL, $name/CLK has no clock activity"
      exit 1
    }
    set sum [expr {$sum + $gated_density / $clock_density}]
  }
  expr {$sum / [llength $clones]}
}

# Report each gate
set fields {gates tree registers macro logic}
puts [format "gate_power: %-56s %6s %6s %9s %9s %9s %9s %9s %9s %7s" \
  gate clones flops gates_mw tree_mw regs_mw logic_mw total_mw macro_mw open]
set checked 0.0
dict for {group clones} $groups {
  foreach field $fields {
    set mw($field) [expr {[info exists sum($group,$field)] ? 1e3 * $sum($group,$field) : 0.0}]
  }
  set total [expr {$mw(gates) + $mw(tree) + $mw(registers) + $mw(logic)}]
  set checked [expr {$checked + $total}]
  puts [format "gate_power: %-56s %6d %6d %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f %7.4f" \
    $group [llength $clones] [dict get $flops $group] $mw(gates) $mw(tree) $mw(registers) $mw(logic) \
    $total $mw(macro) [open_fraction $clones]]
}

# Report the power outside the root gates
foreach group {ports ungated constant} {
  set logic [expr {[info exists sum($group,logic)] ? 1e3 * $sum($group,logic) : 0.0}]
  puts [format "gate_power: logic from %-10s %9.4f mW" $group $logic]
  set checked [expr {$checked + $logic}]
}
puts [format "gate_power: tree above gates %9.4f mW" [expr {1e3 * $sum(above)}]]
puts [format "gate_power: ungated cells    %9.4f mW" [expr {1e3 * $sum(ungated)}]]
set checked [expr {$checked + 1e3 * ($sum(above) + $sum(ungated))}]
puts [format "gate_power: standard cells   %9.4f mW, macros %9.4f mW" $checked [expr {1e3 * $sum(macros)}]]
puts "gate_power: done"
