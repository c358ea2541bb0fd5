# ECO procedures

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Note the placed cells
proc eco_note_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# List pins over a share of the slew limit
proc eco_slew_report {share} {
  set slew_limit $::env(ECO_SLEW_LIMIT_PS)
  set_max_transition [expr {$share * $slew_limit}] [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 1
  set report [utl::teeStringEnd]
  set_max_transition $slew_limit [current_design]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line match pin_name]} {
      lappend pins $pin_name
    }
  }
  return [lsort -unique $pins]
}

# Buffer the far loads of slow nets
# repair_design leaves a net whose driver's edge is fast, although on a long
# net the wire can slow the edge at the far loads past the limit. Each load
# over ECO_SLEW_SHARE of the limit on a net whose driver is under half of it is
# buffered near the load.
# A net whose driver is itself over half the limit is slow because the driver
# carries the whole wire, and a buffer near the loads leaves that wire on it.
# Such a net's loads beyond ECO_SLEW_RADIUS_UM from the driver go behind one
# ECO_SLEW_DRIVER_BUFFER beside the driver, which then sees a short wire and one
# input. Where such a buffer is itself still slow after routing, it is upsized
# rather than given another buffer beside it. Clock nets are left to the tree.
proc eco_buffer_far_loads {prefix} {
  set block [ord::get_db_block]
  set slew_limit $::env(ECO_SLEW_LIMIT_PS)
  set slow_loads [dict create]
  set slow_drivers [dict create]
  set upsize_drivers [dict create]
  foreach pin_name [eco_slew_report [expr {$::env(ECO_SLEW_SHARE) / 100.0}]] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {[$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    if {[get_property $driver slew_max] > 0.5 * $slew_limit} {
      if {[string match *_driver_* [get_full_name [get_cells -of_objects $driver]]]} {
        dict set upsize_drivers [get_full_name $driver] $driver
      } else {
        dict set slow_drivers [get_full_name $driver] [sta::sta_to_db_pin $driver]
      }
    } else {
      dict lappend slow_loads [get_full_name $driver] $db_pin
    }
  }
  dict for {driver_name driver} $upsize_drivers {
    eco_upsize_driver $driver
  }
  set buffers [eco_buffer_beside_drivers ${prefix}_driver $slow_drivers]
  set radius [expr {$::env(ECO_SLEW_RADIUS_UM) * [$block getDbUnitsPerMicron]}]
  set fanout $::env(ECO_SLEW_FANOUT)
  set split_nets 0
  dict for {driver_name iterms} $slow_loads {

    # Cut the slow loads into groups along the longer side of their box
    set points {}
    foreach iterm $iterms {
      lassign [centre [$iterm getBBox]] load_x load_y
      lappend points [list $iterm $load_x $load_y]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set count [expr {([llength $points] + $fanout - 1) / $fanout}]
    set size [expr {([llength $points] + $count - 1) / $count}]
    set taken $iterms
    incr split_nets
    for {set first 0} {$first < [llength $points]} {incr first $size} {
      set group [lrange $points $first [expr {$first + $size - 1}]]
      set x 0
      set y 0
      set loads {}
      foreach point $group {
        lassign $point iterm load_x load_y
        set x [expr {$x + $load_x / [llength $group]}]
        set y [expr {$y + $load_y / [llength $group]}]
        lappend loads $iterm
      }

      # Add the near loads
      foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
        if {![$iterm isInputSignal] || [lsearch -exact $taken $iterm] >= 0} {
          continue
        }
        lassign [centre [$iterm getBBox]] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) <= $radius} {
          lappend loads $iterm
          lappend taken $iterm
        }
      }
      set pins [lmap iterm $loads {
        get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"
      }]
      incr buffers
      insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $pins \
        -location [list [um $x] [um $y]] -buffer_name ${prefix}_$buffers -net_name ${prefix}_${buffers}_net
    }
    puts "eco: $driver_name drives [llength $iterms] slow loads, now behind $count buffers"
  }
  puts "eco: $split_nets nets with slow far loads, $buffers buffers in all"
  return $buffers
}

# Put the far loads of slow drivers behind a buffer beside the driver
# drivers maps each driver's name to its pin in the database.
proc eco_buffer_beside_drivers {prefix drivers} {
  set block [ord::get_db_block]
  set radius [expr {$::env(ECO_SLEW_RADIUS_UM) * [$block getDbUnitsPerMicron]}]
  set buffers 0
  dict for {driver_name driver} $drivers {
    lassign [centre [$driver getBBox]] driver_x driver_y
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [centre [$iterm getBBox]] load_x load_y
      if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $radius} {
        lappend loads [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
                         -filter "name == [[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $loads] == 0} {
      puts "eco: $driver_name is slow with every load within $::env(ECO_SLEW_RADIUS_UM) um, left to repair_design"
      continue
    }
    incr buffers
    insert_buffer -buffer_cell $::env(ECO_SLEW_DRIVER_BUFFER) -load_pins $loads \
      -location [list [um $driver_x] [um $driver_y]] -buffer_name ${prefix}_$buffers -net_name ${prefix}_${buffers}_net
    puts "eco: $driver_name is slow, its [llength $loads] far loads are now behind a buffer beside it"
  }
  puts "eco: [dict size $drivers] nets with a slow driver, $buffers buffers beside their drivers"
  return $buffers
}

# Repair slew, capacitance and fanout
# Slew is repaired ECO_REPAIR_SLEW_MARGIN percent inside the limit, since the
# nets that the ECO routes again change their wires after this repair.
proc eco_repair_design {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $::env(ECO_REPAIR_SLEW_MARGIN)
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Repair setup, then hold
proc eco_repair_timing {hold_margin} {
  repair_timing -setup -repair_tns 100
  unset_dont_use $::env(CTS_HOLD_BUFFERS)
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $::env(DONT_USE_CELLS)
}

# Place the changed cells and unroute their nets
proc eco_place_changed {old_insts extra_nets} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $old_insts $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set changed_nets [dict create]
  set new_masters [dict create]
  set new_count 0
  set changed_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name]} {
      lassign [dict get $old_insts $name] status master location
      $inst setPlacementStatus $status
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
      incr changed_count
    } else {
      incr new_count
      dict incr new_masters [[$inst getMaster] getName]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach net $extra_nets {
    dict set changed_nets [$net getName] $net
  }
  foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set clock_nets 0
  foreach net [dict values $changed_nets] {
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
  }
  puts "eco: $new_count new cells, $changed_count resized or moved, [dict size $changed_nets] nets to route again, $clock_nets of them clock nets"
  dict for {master count} $new_masters {
    puts "eco: $count $master"
  }
  check_placement -verbose
  global_connect
  return [dict size $changed_nets]
}

# Drive a slow net harder
# repair_design judges a net by its own wire estimate and leaves a net that the
# router has detoured far beyond it. The driver becomes the weakest cell of the
# same function and threshold voltage with at least twice its drive.
proc eco_upsize_driver {driver} {
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if {![regexp {^(.*?)x(\d*)(p\d+)?f?_(ASAP7_75t_.*)$} $master match function whole fraction flavor]} {
    return 0
  }
  set strength [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
  set choice ""
  set strongest ""
  foreach cell [get_lib_cells -quiet */${function}x*_$flavor] {
    set name [get_name $cell]
    if {![regexp {^.*?x(\d*)(p\d+)?f?_} $name match cell_whole cell_fraction]} {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    set cell_strength [expr {($cell_whole eq "" ? 0 : $cell_whole) + ($cell_fraction eq "" ? 0 : "0.[string range $cell_fraction 1 end]")}]
    if {!$usable || $cell_strength <= $strength} {
      continue
    }
    if {$strongest eq "" || $cell_strength > [lindex $strongest 1]} {
      set strongest [list $name $cell_strength]
    }
    if {$cell_strength >= 2 * $strength && ($choice eq "" || $cell_strength < [lindex $choice 1])} {
      set choice [list $name $cell_strength]
    }
  }
  if {$choice eq ""} {
    set choice $strongest
  }
  if {$choice eq ""} {
    return 0
  }
  replace_cell $inst [lindex $choice 0]
  puts "eco: [get_full_name $inst] from $master to [lindex $choice 0]"
  return 1
}
