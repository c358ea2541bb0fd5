# Clock arrivals by top-level branch at SS
read_db $::env(OFFSET_DATABASE)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_SEQ_SS) $::env(LIB_COMB_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(OFFSET_SDC)
set_propagated_clock [all_clocks]

# Read the extracted wires, or estimate them from the global routes
if {$::env(OFFSET_SPEF) ne ""} {
  read_spef $::env(OFFSET_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {![grt::have_routes]} {
    error "clock_offsets: $::env(OFFSET_DATABASE) holds no global routes"
  }
  estimate_parasitics -global_routing
}

# Find the net below the root buffer and the trunk
# The trunk ends where a net first drives more than one load.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set net [[[ord::get_db_block] findBTerm clk] getNet]
while {[llength [loads_of $net]] == 1} {
  set net [output_net [[lindex [loads_of $net] 0] getInst]]
}

# Write each flop's arrival with the branch above it
# Arrivals are the midpoint of the early and late arrival, as in the clock report.
proc walk {net branch channel} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master] || [string match HB* $master]} {
      set child [output_net $inst]
      if {$child ne "NULL"} {
        walk $child $branch $channel
      }
    } elseif {![[$inst getMaster] isBlock]} {
      set pin [get_pins [$iterm getName]]
      set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      puts $channel [join [list [get_full_name $pin] $branch $arrival] "\t"]
    }
  }
}

set channel [open $::env(OFFSET_OUTPUT) w]
foreach iterm [loads_of $net] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match ICG* $master]} {
    set child [output_net $inst]
    if {$child ne "NULL"} {
      walk $child [$inst getName] $channel
    }
  } elseif {![[$inst getMaster] isBlock]} {
    set pin [get_pins [$iterm getName]]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    puts $channel [join [list [get_full_name $pin] trunk $arrival] "\t"]
  }
}
close $channel
puts "clock_offsets: arrivals written to $::env(OFFSET_OUTPUT)"
