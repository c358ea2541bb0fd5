# Via resistance for extraction
# The technology LEF gives no cut layer a resistance, so the extractor would
# count every via at 0 ohm. Each cut layer takes the figure from the
# platform's setRC.tcl, as sign-off's extraction does.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set cut_layers 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line match name kohm]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "cut_resistance: setRC.tcl names $name, which the technology does not have"
    }
    $layer setResistance [expr {1000.0 * $kohm}]
    incr cut_layers
  }
}
close $channel
if {$cut_layers == 0} {
  error "cut_resistance: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "cut_resistance: $cut_layers cut layers given their resistance"
