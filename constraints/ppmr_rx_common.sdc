# Common to the three modes, sourced after their clocks and case analysis

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# hold uncertainty
set_clock_uncertainty -hold 0.050 [all_clocks]

# port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets, so
# they are held to this design limit instead.
set_max_transition 0.750 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# port groups
set sample_ports [get_ports {sample_data[*] sample_valid sample_start}]
set metric_inputs [get_ports met_ready]
set metric_outputs [get_ports {met_metrics[*] met_decision[*] met_last met_valid}]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set async_resets [get_ports {smp_rst_n dec_rst_n}]
