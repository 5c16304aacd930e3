# winchcombe scan shift mode (ps, fF)

# Clocks
# The tester drives both clock pins at 100 MHz during shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays are widened by 10% at
# every corner in place of the 5% on the kit's cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test controls
# Every scan flop takes SI, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Both reset synchronizers are bypassed, so the tester holds the resets.
set_case_analysis 1 [get_ports test_mode]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains
# Chains 0 to 14 shift on clk and chain 15, the ring node's, on ring_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 3000 [get_ports scan_in[15]]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_in[15]]
set_output_delay {*}$ring_outside -max 3000 [get_ports scan_out[15]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out[15]]

# Functional ports
# They carry no data during shift, since every scan flop takes SI. The tester
# holds the inputs steady and ignores the outputs, so each path is bounded by
# one shift period, with no hold check.
set functional_inputs [get_ports {ce_valid ce_data[*] ce_prb[*] ce_ant[*] ce_group[*] ce_exp[*] ce_first ce_last rpt_ready ring_in_valid ring_in_data[*] ring_in_first ring_out_ready}]
set_max_delay 10000 -from $functional_inputs
set_false_path -hold -from $functional_inputs
set functional_outputs [get_ports {ce_ready rpt_valid rpt_data[*] rpt_first rpt_last ring_in_ready ring_out_valid ring_out_data[*] ring_out_first}]
set_max_delay 10000 -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Resets
# With the synchronizers bypassed, rst_n and ring_rst_n reach every reset
# load directly. The tester changes them only between shifts, so each is
# bounded to one shift period, with no hold check against either clock.
set_max_delay 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# The two clocks stay asynchronous in shift, and no chain crosses between
# them. The functional synchronizer and snapshot paths keep the bound of one
# core period and have no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
