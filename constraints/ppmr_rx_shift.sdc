# Scan shift: test_mode 1, scan_en 1, every flop on test_clk

# test clock, which the hclk flops take through the test multiplexer
create_clock -name test_clk -period 50.000 [get_ports test_clk]

# smp domain
# In shift the controller passes test_clk to the smp tree.
create_generated_clock -name smp_clk_gen -source [get_ports test_clk] -master_clock test_clk -divide_by 1 [get_pins u_smp_ctrl.u_out_gate/X]

# dec domain
# In shift the controller passes test_clk to the dec tree.
create_generated_clock -name dec_clk_gen -source [get_ports test_clk] -master_clock test_clk -divide_by 1 [get_pins u_dec_ctrl.u_out_gate/X]

set_clock_uncertainty -setup 1.500 [get_clocks {test_clk smp_clk_gen dec_clk_gen}]

# Scan shift holds both test controls high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The capture sequencers are held cleared throughout shift and keep the fast
# gates shut, so the fast clocks reach nothing that shift uses.
set_case_analysis 0 [get_ports {smp_clk dec_clk}]

source [file join [file dirname [info script]] ppmr_rx_common.sdc]

# In shift scan_en selects the scan data pin of every flop and holds every
# clock gate open, so nothing that reaches a functional data pin or a gate
# enable is captured; those paths are timed in the other modes. Only register
# D pins and clock gate enables are named, and make check-shift-paths
# (flow/check_shift_paths.tcl) proves each of them unobservable in shift.
set shift_unused_pins [concat \
    [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name==D"] \
    [get_pins -hierarchical */GATE]]
set_false_path -to $shift_unused_pins

# every port under the tester
set tester [at_mean_arrival test_clk]
set tester_inputs [concat $sample_ports $metric_inputs $ahb_inputs $test_inputs]
set tester_outputs [concat $metric_outputs $ahb_outputs $test_outputs]
set_input_delay {*}$tester -max 20.000 $tester_inputs
set_input_delay {*}$tester -min 0.000 $tester_inputs
set_output_delay {*}$tester -max 20.000 $tester_outputs
set_output_delay {*}$tester -min 0.000 $tester_outputs

# test_mode passes the domain resets straight to the flops, but the tester
# still changes them apart from test_clk, so only their delay is bounded.
set_max_delay 20.000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
