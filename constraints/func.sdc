# Sutlej-HBU functional mode

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode holds scan shift off, so every flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# Functional mode releases the reset synchronizers from their test bypass.
set_case_analysis 0 [get_ports test_mode]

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

# Traversal intake and resume
set traversal_inputs [get_ports {intake_valid intake_data[*] resume_ready}]
set traversal_outputs [get_ports {intake_ready resume_valid resume_data[*]}]
set_input_delay {*}$core_clock -max 450 $traversal_inputs
set_input_delay {*}$core_clock -min 0 $traversal_inputs
set_output_delay {*}$core_clock -max 450 $traversal_outputs
set_output_delay {*}$core_clock -min 0 $traversal_outputs

# Shader dispatch and verdict
set shader_inputs [get_ports {dispatch_credit verdict_valid verdict_data[*]}]
set shader_outputs [get_ports {dispatch_valid dispatch_data[*] verdict_ready}]
set_input_delay {*}$core_clock -max 650 $shader_inputs
set_input_delay {*}$core_clock -min 0 $shader_inputs
set_output_delay {*}$core_clock -max 650 $shader_outputs
set_output_delay {*}$core_clock -min 0 $shader_outputs

# Pass-through bus
set texture_inputs [get_ports {tex_in_valid tex_in_data[*]}]
set texture_outputs [get_ports {tex_out_valid tex_out_data[*]}]
set_input_delay {*}$core_clock -max 500 $texture_inputs
set_input_delay {*}$core_clock -min 0 $texture_inputs
set_output_delay {*}$core_clock -max 500 $texture_outputs
set_output_delay {*}$core_clock -min 0 $texture_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan chains, 0 to 15 on clk and 16 on reg_clk
# In this mode scan_en is 0 and no flop takes scan data, but the timer still checks
# the stitched scan inputs. Chains 0 to 15 leave half the core period outside the
# block, and chain 16 keeps the register port's budget.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 625 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 625 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$register_clock -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_clock -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[16]}]

# Register port crossing
# The request and acknowledge cross between reg_clk and clk through two-flop
# synchronizers, while address, write data and read data are held until the
# acknowledge. Bound each crossing by one core period instead of timing it.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and read data return through a synchronizer on reg_clk, so bound them by one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between asynchronous clocks has no meaning, and the synchronizers tolerate any arrival.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, and the synchronizers tolerate any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Both resets assert asynchronously and release through a synchronizer on their own
# clock, so their inputs are bounded by one core period and carry no budget.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
