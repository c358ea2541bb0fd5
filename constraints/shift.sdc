# Sutlej-HBU scan shift mode

# Core clock, as the test clock of chains 0 to 15
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock, as the test clock of chain 16
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Shift mode holds the synchronized resets released, so shifting never resets a flop.
set_case_analysis 1 [get_ports test_mode]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical Liberty view only, so their delays and checks carry 10% each way.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Collect the ports of each clock
set core_inputs {intake_valid intake_data[*] resume_ready dispatch_credit verdict_valid verdict_data[*] tex_in_valid tex_in_data[*]}
set core_outputs {intake_ready resume_valid resume_data[*] dispatch_valid dispatch_data[*] verdict_ready tex_out_valid tex_out_data[*]}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set register_inputs {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[16]}
set register_outputs {reg_ack reg_rdata[*] scan_out[16]}

# Time every port to its test clock
set_input_delay {*}$core_clock -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_clock -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_outputs]
set_input_delay {*}$register_clock -max 4000 [get_ports $register_inputs]
set_input_delay {*}$register_clock -min 0 [get_ports $register_inputs]
set_output_delay {*}$register_clock -max 4000 [get_ports $register_outputs]
set_output_delay {*}$register_clock -min 0 [get_ports $register_outputs]

# Register port crossing
# The two clocks stay asynchronous in shift, and no chain crosses between them.
# The request and acknowledge synchronizers are still in place, so each crossing
# keeps the functional bound of one core period instead of a timed relation.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and read data return through a synchronizer on reg_clk, so bound them by one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between asynchronous clocks has no meaning, and the synchronizers tolerate any arrival.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, and the synchronizers tolerate any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Both resets assert asynchronously into the reset synchronizers, which are not on
# any chain, so their inputs are bounded by one core period and carry no budget.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
