# Nets named like an instance

# Rename nets that share an instance's name
# The ECO renames them in the routed database. An earlier database gets the
# same names here, in memory only.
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
