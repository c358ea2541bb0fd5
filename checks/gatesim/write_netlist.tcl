# Netlist of a database
read_db $::env(NETLIST_ODB)
source [file dirname [info script]]/net_names.tcl
puts "write_netlist: [rename_shared_nets] nets renamed that shared an instance's name"

# Leave out taps and fillers
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "write_netlist: wrote $::env(NETLIST_OUT) without [llength $physical] physical-only cell types"
