# At-speed capture: test_mode 1, scan_en 0, 100 MHz grade

# smp domain, a burst of functional pulses
create_clock -name smp_clk -period 10.000 [get_ports smp_clk]
# The controller's output is the root of the smp tree and passes the burst of smp_clk.
create_generated_clock -name smp_clk_gen -source [get_ports smp_clk] -master_clock smp_clk -divide_by 1 [get_pins u_smp_ctrl.u_out_gate/X]
set_clock_uncertainty -setup 0.300 [get_clocks {smp_clk smp_clk_gen}]

# dec domain, a burst of functional pulses
create_clock -name dec_clk -period 13.333 [get_ports dec_clk]
# The controller's output is the root of the dec tree and passes the burst of dec_clk.
create_generated_clock -name dec_clk_gen -source [get_ports dec_clk] -master_clock dec_clk -divide_by 1 [get_pins u_dec_ctrl.u_out_gate/X]
set_clock_uncertainty -setup 0.400 [get_clocks {dec_clk dec_clk_gen}]

# test clock, which the hclk flops take through the test multiplexer
create_clock -name test_clk -period 50.000 [get_ports test_clk]
set_clock_uncertainty -setup 1.500 [get_clocks test_clk]

# Capture runs in test mode with the scan path deselected.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_in, and scan_en deselects it, so it never meets an at-speed register.
set_case_analysis 0 [get_ports {scan_in[*]}]
# With scan_en low each controller's test latch has closed the test_clk side
# before the burst starts, so only the fast clock reaches the domain trees.
set_case_analysis 0 [get_pins {u_smp_ctrl.u_test_latch/Q u_dec_ctrl.u_test_latch/Q}]

source [file join [file dirname [info script]] .. ppmr_rx_common.sdc]

# The sample bus and the metric link keep their functional budgets, because
# the burst clocks are the functional ones.

# sample bus
set smp_outside [at_mean_arrival smp_clk_gen]
set_input_delay {*}$smp_outside -max 5.000 $sample_ports
set_input_delay {*}$smp_outside -min 0.000 $sample_ports

# metric link
set dec_outside [at_mean_arrival dec_clk_gen]
set_input_delay {*}$dec_outside -max 6.000 $metric_inputs
set_input_delay {*}$dec_outside -min 0.000 $metric_inputs
set_output_delay {*}$dec_outside -max 6.000 $metric_outputs
set_output_delay {*}$dec_outside -min 0.000 $metric_outputs

# register port and test ports under the tester
set tester [at_mean_arrival test_clk]
set tester_inputs [concat $ahb_inputs $test_inputs]
set tester_outputs [concat $ahb_outputs $test_outputs]
set_input_delay {*}$tester -max 20.000 $tester_inputs
set_input_delay {*}$tester -min 0.000 $tester_inputs
set_output_delay {*}$tester -max 20.000 $tester_outputs
set_output_delay {*}$tester -min 0.000 $tester_outputs

# test_mode passes the domain resets straight to the flops, and the tester
# changes them apart from either burst, so only their delay is bounded.
set_max_delay 10.000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# The burst domains and the hclk flops on test_clk stay asynchronous to each
# other, so every path between them is held to the shorter period with no
# hold check, as in functional mode.
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks {smp_clk smp_clk_gen}] -to [get_clocks {dec_clk dec_clk_gen test_clk}]
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks {dec_clk dec_clk_gen test_clk}] -to [get_clocks {smp_clk smp_clk_gen}]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks {dec_clk dec_clk_gen}]
set_false_path -hold -from [get_clocks {smp_clk smp_clk_gen}] -to [get_clocks {dec_clk dec_clk_gen test_clk}]
set_false_path -hold -from [get_clocks {dec_clk dec_clk_gen test_clk}] -to [get_clocks {smp_clk smp_clk_gen}]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks {dec_clk dec_clk_gen}]
