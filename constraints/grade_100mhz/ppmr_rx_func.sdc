# Functional mode: test_mode 0, scan_en 0, 100 MHz grade

# smp domain
create_clock -name smp_clk -period 10.000 [get_ports smp_clk]
# The controller's output is the root of the smp tree and passes smp_clk.
create_generated_clock -name smp_clk_gen -source [get_ports smp_clk] -master_clock smp_clk -divide_by 1 [get_pins u_smp_ctrl.u_out_gate/X]
set_clock_uncertainty -setup 0.300 [get_clocks {smp_clk smp_clk_gen}]

# dec domain
create_clock -name dec_clk -period 13.333 [get_ports dec_clk]
# The controller's output is the root of the dec tree and passes dec_clk.
create_generated_clock -name dec_clk_gen -source [get_ports dec_clk] -master_clock dec_clk -divide_by 1 [get_pins u_dec_ctrl.u_out_gate/X]
set_clock_uncertainty -setup 0.400 [get_clocks {dec_clk dec_clk_gen}]

# hclk domain, through the test multiplexer
create_clock -name hclk -period 20.000 [get_ports hclk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]

# test clock, which reaches only the controllers here
create_clock -name test_clk -period 50.000 [get_ports test_clk]
set_clock_uncertainty -setup 1.500 [get_clocks test_clk]

# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_in, and scan_en deselects it, so it never meets an at-speed register.
set_case_analysis 0 [get_ports {scan_in[*]}]
# test_mode low holds each controller's test latch in reset, so test_clk never
# reaches the domain trees.
set_case_analysis 0 [get_pins {u_smp_ctrl.u_test_latch/Q u_dec_ctrl.u_test_latch/Q}]

source [file join [file dirname [info script]] .. ppmr_rx_common.sdc]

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

# register port
set hclk_outside [at_mean_arrival hclk]
set_input_delay {*}$hclk_outside -max 10.000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.000 $ahb_inputs
set_output_delay {*}$hclk_outside -max 10.000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.000 $ahb_outputs

# test ports
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max 20.000 $test_inputs
set_input_delay {*}$test_outside -min 0.000 $test_inputs
set_output_delay {*}$test_outside -max 20.000 $test_outputs
set_output_delay {*}$test_outside -min 0.000 $test_outputs

# Domain resets are asserted at any time and released through synchronizers,
# so only their delay to the first stages is bounded.
set_max_delay 10.000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# Every path between the asynchronous domains ends in a synchronizer or is
# qualified by one (FIFO pointers and records, configuration and status sets,
# burst counts). Each is held to the shorter of the two periods, with no hold check.
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks {smp_clk smp_clk_gen}] -to [get_clocks {dec_clk dec_clk_gen hclk test_clk}]
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks {dec_clk dec_clk_gen hclk test_clk}] -to [get_clocks {smp_clk smp_clk_gen}]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks {hclk test_clk}] -to [get_clocks {dec_clk dec_clk_gen}]
set_false_path -hold -from [get_clocks {smp_clk smp_clk_gen}] -to [get_clocks {dec_clk dec_clk_gen hclk test_clk}]
set_false_path -hold -from [get_clocks {dec_clk dec_clk_gen hclk test_clk}] -to [get_clocks {smp_clk smp_clk_gen}]
set_false_path -hold -from [get_clocks {hclk test_clk}] -to [get_clocks {dec_clk dec_clk_gen}]
