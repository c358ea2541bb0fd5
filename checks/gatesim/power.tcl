# Power of one bench run at the typical corner
read_db $::env(POWER_ODB)
source [file dirname [info script]]/net_names.tcl
puts "power: [rename_shared_nets] nets renamed that shared an instance's name"

# Read the libraries, constraints, parasitics and activity
# Any estimate other than global routes is taken from placement.
set power_label power
set parasitics [expr {[info exists ::env(POWER_PARASITICS)] && $::env(POWER_PARASITICS) eq "global_route"
                      ? "global_route" : "placement"}]
source [file dirname [info script]]/power_setup.tcl

# Report the activity and the power
puts "power: activity annotation"
report_activity_annotation
puts "power: power report"
report_power -digits 6

# Split the power by tree part
proc walk_tree {net gated} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[info exists ::part([$inst getName])]} {
      continue
    }
    if {[string match ICG* $master]} {
      set ::part([$inst getName]) gates
      set below 1
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set ::part([$inst getName]) [expr {$gated ? "tree below gates" : "tree above gates"}]
      set below $gated
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        walk_tree [$output getNet] $below
      }
    }
  }
}
set block [ord::get_db_block]
foreach port {clk reg_clk} {
  walk_tree [[$block findBTerm $port] getNet] 0
}
set parts {"tree above gates" gates "tree below gates" registers logic macros}
foreach name $parts {
  set sum($name) {0.0 0.0 0.0 0.0}
}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macros
  } elseif {[info exists ::part($name)]} {
    set group $::part($name)
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} {
    set group registers
  } else {
    set group logic
  }
  set values [sta::instance_power $cell [sta::cmd_scene]]
  set sum($group) [lmap total $sum($group) value $values {expr {$total + $value}}]
}
puts "power: parts"
foreach name $parts {
  puts [format "part %-18s %.6e %.6e %.6e %.6e" [string map {" " _} $name] {*}$sum($name)]
}
puts "power: done"
