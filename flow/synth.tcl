# Synthesis
yosys -import

set out_dir $::env(FLOW_DIR)
set top $::env(TOP)

# Read cells and macros as black boxes
foreach lib [concat $::env(LIB_SEQ_SS) $::env(LIB_COMB_SS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
set macro_args {}
foreach macro $::env(MACROS) {
  lappend macro_args --blackboxed-module $macro
}
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$macro_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
puts "synth: read [llength $::env(RTL_FILES)] RTL files"

# Map to generic cells, one module at a time
synth -top $top -noabc -run :check

# Name each flop, then flatten
# Naming before flattening keeps the instance path of the module that holds
# the register, where a flop driving a port would otherwise take the name of
# the parent's wire.
splitnets
yosys rename -wire -suffix _reg
flatten
opt -purge
puts "synth: flattened"

# Gate enable registers
# The SE pins are tied low here, and scan swap moves them to scan_en.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE

# Map flops
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $::env(LIB_SEQ_SS) 0] {*}$dont_use_args
opt

# Map logic at the slow corner
set lib_args {}
foreach lib $::env(LIB_COMB_SS) {
  lappend lib_args -liberty $lib
}
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel
abc -script [file dirname [info script]]/abc.script -D $::env(ABC_DELAY_PS) -constr $constraint_file {*}$lib_args {*}$dont_use_args
opt_clean -purge
puts "synth: mapped logic"

# Tie constants
setundef -zero
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
opt_clean -purge

# Check and report
check -assert -mapped
set stat_args {}
foreach lib [concat $::env(LIB_SEQ_SS) $::env(LIB_COMB_SS) $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$stat_args

# Count cells by kind and threshold voltage
proc count_cells {pattern} {
  set listed [string trim [tee -q -s result.string select -list {*}$pattern]]
  return [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
}
set total [count_cells t:*]
set flops [count_cells {t:DFF* t:SDF*}]
set gates [count_cells t:ICG*]
set macros [count_cells t:fakeram*]
set lines [list "cells $total" "flops $flops" "clock_gates $gates" "macros $macros" \
  "combinational [expr {$total - $flops - $gates - $macros}]"]
foreach {flavour tag} {lvt L rvt R slvt SL} {
  set count [count_cells t:*_ASAP7_75t_$tag]
  set share [expr {100.0 * $count / ($total - $macros)}]
  lappend lines "$flavour $count [format %.1f $share]%"
  if {$flavour eq "slvt"} {
    set slvt_share $share
  }
}
set channel [open $out_dir/reports/synth_cells.txt w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
  puts "synth: $line"
}

# Hold SLVT to its share of the cells
if {$slvt_share > $::env(SLVT_MAX_PCT)} {
  error "synth: SLVT is [format %.1f $slvt_share]% of the cells, above $::env(SLVT_MAX_PCT)%"
}

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
