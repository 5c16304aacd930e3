# winchcombe functional mode, revision B budgets (ps, fF)

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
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
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so both resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Channel estimates
set ce_inputs [get_ports {ce_valid ce_data[*] ce_prb[*] ce_ant[*] ce_group[*] ce_exp[*] ce_first ce_last}]
set_input_delay {*}$core_outside -max 490 $ce_inputs
set_input_delay {*}$core_outside -min 0 $ce_inputs
set_output_delay {*}$core_outside -max 490 [get_ports ce_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ce_ready]

# Report
set_input_delay {*}$core_outside -max 453 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_ready]
set rpt_outputs [get_ports {rpt_valid rpt_data[*] rpt_first rpt_last}]
set_output_delay {*}$core_outside -max 453 $rpt_outputs
set_output_delay {*}$core_outside -min 0 $rpt_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_in_first ring_out_ready}]
set_input_delay {*}$ring_outside -max 1600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] ring_out_first}]
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports
# With scan_en held at 0 the chains carry no functional data, and the shift
# budgets are checked in the shift mode. Each port hop is only bounded by one
# core period here, with no hold check.
set_max_delay 943 -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_max_delay 943 -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]

# Resets
# rst_n and ring_rst_n assert asynchronously and are released through their
# synchronizers, so each is bounded to one period of its own clock for the
# wire to the synchronizer, with no hold check against either clock.
set_max_delay 943 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# Between clk and ring_clk only two-flop synchronizers and the configuration
# snapshot, which is held until a synchronized request qualifies it, are
# crossed. Each crossing is bounded to one core period, well inside the two
# destination cycles that the synchronizer takes, and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
