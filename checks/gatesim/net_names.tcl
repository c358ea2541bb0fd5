# Nets named like an instance
# The tree stage names each clock net after its driver, which Verilator rejects
# and a SPEF reads as an instance pin. The ECO renames them in the routed
# database; an earlier database gets the same names here, in memory only.
proc rename_shared_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  return $renamed
}
