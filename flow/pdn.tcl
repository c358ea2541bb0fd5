# Power grid
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/floorplan.odb

# Give M8 and M9 a resistance
# The kit leaves both at zero, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 5.4 -offset 1.0

# Match M8 and M9 to the bumps
# The bumps form a checkerboard, so each bump row and column gets a VDD and a
# VSS strap side by side under the pad. A second pair runs midway between,
# because a corner whose nearest bump is of the other net draws its current
# from bumps 50 um away. With one pair a bump pitch, 1.6 um straps and M7 at
# 10.8 um, VSS dropped 2.82% against the 2.4% limit.
set bump_pitch 50.0
set bump_first 25.0
set mesh_pitch [expr {$bump_pitch / 2}]
set mesh_width 2.0
set mesh_spacing 2.0
set core_box [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set mesh_x [expr {$bump_first - [$core_box xMin] / double($dbu) - $mesh_spacing / 2 - $mesh_width / 2}]
set mesh_y [expr {$bump_first - [$core_box yMin] / double($dbu) - $mesh_spacing / 2 - $mesh_width / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_x

# Connect the layers
# The cut pitches keep V6 and V8 arrays at the spacing that the rule deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap each macro
# M5 straps over the macro cross all its M4 supply pins, and the core grid's M6
# straps above pick them up.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check the grid
foreach net {VDD VSS} {
  puts "pdn: checking $net"
  check_power_grid -net $net
}

# Check the macro supply vias
set block [ord::get_db_block]
set missing 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
            [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    puts "pdn: [$inst getName] $net_name $vias vias from M4"
    if {$vias == 0} {
      incr missing
    }
  }
}
if {$missing > 0} {
  error "pdn: $missing macro supply pins reach no strap"
}

write_db $flow_dir/pdn.odb
puts "pdn: wrote $flow_dir/pdn.odb"
