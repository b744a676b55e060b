# Synthesis of ppmr_rx with gatesyn
# gatesyn tools/synth.tcl OUT_DIR THREADS SEGMENTS SRAM_LIB UNITS RTL_FILES..
# UNITS 1 keeps the units apart for a count of cells per unit; the flow takes
# the flat netlist of UNITS 0, whose names the constraints use.

lassign $argv out_dir threads segments sram_lib units
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir

set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set platform $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count $threads

# libraries, the macro last
read_liberty $cell_lib
read_liberty $sram_lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# The platform's barred cells, scan flops (placed later by the scan swap) and
# enable flops, whose scan twins cost a mux delay on every path.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}

# Registers pair by name with the RTL and keep their polarity, so that the
# sign-off's register checks follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$units} {
    set_keep_hierarchy -all -across
}

read_rtl -top ppmr_rx -parameter SEGMENTS=$segments -ignore_assertions {*}$rtl_files
link_design

# Instantiated clock gates stay, also those that are always open.
set_dont_touch [get_cells -hierarchical *u_cell]

# A speed grade passes its own functional constraints.
set sdc_file constraints/ppmr_rx_func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set sdc_file $::env(SYNTH_SDC)
    # A grade's files in a folder below source the common constraints, and
    # an SDC file reads only below its own folder and the design folder.
    set ::env(DESIGN_DIR) [file normalize constraints]
}
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
if {$units} {
    write_netlist -flat -paths $out_dir/ppmr_rx_units.v
} else {
    report_estimate > $out_dir/estimate.txt
    report_checks -path_count 20 > $out_dir/checks.txt
    write_register_record -flat $out_dir/registers.tsv
    write_netlist -flat $out_dir/ppmr_rx.v
}
