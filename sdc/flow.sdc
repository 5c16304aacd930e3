# winchcombe implementation constraints, revision B budgets (ps, fF)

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
# scan_en and test_mode are left free. A clock gate whose test enable is held
# at 1 passes no edge in OpenSTA, so holding them would leave the shift hops
# behind the gates without hold repair. The reset bypass is timed alongside.

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers. The flow closes
# on the tighter revision B budgets, so that the pin move needs no retiming.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Hold margin at the inputs
# OpenROAD's timer launches an input from its reference register's clock
# arrival without the early derate, where sign-off's derates it, so the flow
# read hold at ce_data[3] 10.5 ps better than sign-off (14.2 against 3.7 ps
# at FF). Each minimum input delay is lowered by 5% of the reference
# register's arrival at FF, rounded up (199 ps on clk, about 65 ps on ring_clk), so
# that hold repair leaves sign-off its own margin at these ports too.
set core_hold_margin -11
set ring_hold_margin -4

# Channel estimates
set ce_inputs [get_ports {ce_valid ce_data[*] ce_prb[*] ce_ant[*] ce_group[*] ce_exp[*] ce_first ce_last}]
set_input_delay {*}$core_outside -max 490 $ce_inputs
set_input_delay {*}$core_outside -min $core_hold_margin $ce_inputs
set_output_delay {*}$core_outside -max 490 [get_ports ce_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ce_ready]

# Report
set_input_delay {*}$core_outside -max 453 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min $core_hold_margin [get_ports rpt_ready]
set rpt_outputs [get_ports {rpt_valid rpt_data[*] rpt_first rpt_last}]
set_output_delay {*}$core_outside -max 453 $rpt_outputs
set_output_delay {*}$core_outside -min 0 $rpt_outputs

# Test inputs
# scan_en changes only between shift and capture, on the 10 ns shift clock
# that the shift mode times. In this single functional clock it gets seven
# core cycles (6.6 ns, inside the shift mode's 7 ns after its 3 ns budget),
# with hold kept at the launch edge, so that its 8,700 loads are buffered
# without a 943 ps target.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_multicycle_path 7 -setup -from [get_ports scan_en]
set_multicycle_path 6 -hold -from [get_ports scan_en]

# test_mode is 0 through functional operation and 1 through shift and
# capture, so it never changes while the clocks run. The sign-off modes hold
# it by case analysis.
set_false_path -from [get_ports test_mode]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_in_first ring_out_ready}]
set_input_delay {*}$ring_outside -max 1600 $ring_inputs
set_input_delay {*}$ring_outside -min $ring_hold_margin $ring_inputs
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] ring_out_first}]
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports
# The shift budget of 3 ns at 10 ns leaves 7 ns. Here the port hops get the
# whole cycle of their chain's clock instead, which is tighter, and keep their
# hold checks. Chain 15 shifts on ring_clk; timed against clk, its ports fell
# under the crossing's hold false path and missed hold in shift mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 0 $core_scan_inputs
set_input_delay {*}$core_outside -min $core_hold_margin $core_scan_inputs
set_output_delay {*}$core_outside -max 0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 0 [get_ports scan_in[15]]
set_input_delay {*}$ring_outside -min $ring_hold_margin [get_ports scan_in[15]]
set_output_delay {*}$ring_outside -max 0 [get_ports scan_out[15]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out[15]]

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

# The bound above also takes in scan_en, which is timed on clk, at the SE
# pins of chain 15's ring flops. scan_en settles between shift and capture,
# so these pins get the 6.6 ns of every other scan flop. Bounded to 943 ps,
# the scan enable tree and its hold delay line missed by 135 ps.
set_max_delay 6600 -from [get_ports scan_en] -to [get_clocks ring_clk]
