# Settings of the layout flow, by stage

# design and views
set design ppmr_rx
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set slow_libs [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
set fast_libs [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]

# Run-time copies: the SRAM's LEF with gate areas on its inputs, and its
# Liberty without the 0.04 ns slew limit on address and mask pins.
set views build/kit
set sram_lef $views/$sram.lef
set sram_lib $views/${sram}_TT_1p8V_25C.lib

# parasitics with the platform's cut resistances; a grade may take the kit's
set kit_cut_resistances 0

# The Makefile names the folders; a working copy of the flow writes elsewhere.
set synthesis [expr {[info exists ::env(SYN_DIR)] ? $::env(SYN_DIR) : "build/syn"}]
set results [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set netlist $synthesis/ppmr_rx.v
set reports $results/reports
set sdc_dir constraints
set func_sdc $sdc_dir/ppmr_rx_func.sdc
set mode_sdcs [dict create func $func_sdc shift $sdc_dir/ppmr_rx_shift.sdc capture $sdc_dir/ppmr_rx_capture.sdc]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set hooks [expr {[info exists ::env(FLOW_HOOKS)] ? $::env(FLOW_HOOKS) : "flow/no_hooks"}]
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# floorplan
set utilization 0.46
set aspect 0.5
set die_margin 10.0
set site unithd
set macro_halo 10.0
set macro_gap 60.0
set macro_row_gap 100.0
set macro_floor 40.0
# SRAM rows routed clean with each top edge this far above a multiple of 6.9 um.
set macro_top_grid 6.9
set macro_top_offset 0.8
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set pin_order constraints/pin_order.txt
set pin_layer_north met2
set pin_layer_west met3
set pin_pitch_north 5.52
set pin_pitch_west 5.44
set pin_size_north {0.28 2.0}
set pin_size_west {2.0 0.30}
set north_margin 40.0
set control_cells {u_smp_ctrl.* u_dec_ctrl.* u_hclk_mux.*}

set control_width 80.0
set control_depth 120.0
set west_first 40.0
# units held in the band, by share of the core width from the west edge
# The AHB registers are kept near the hclk root at the west edge. Under their
# pins in the middle, the hclk tree reached 3.14 ns against its 3.0 ns target.
set band_units {
    register_band u_regs.* {0.26 0.30}
    decision_band u_decision.* {0.30 0.48}
    fifo_band u_fifo.* {0.50 0.64}
}
# share of the band's height, from its south edge, left below the regions
set band_region_floor 0.5

# power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap4_width 1.60
set strap4_pitch 54.28
set strap4_offset 27.14
set strap5_width 3.20
set strap5_pitch 27.20
set strap5_offset 13.60

# scan
set scan_chains {smp 6 dec 1 hclk 1}
set scan_max_length 1200
set scan_and_cell sky130_fd_sc_hd__and2_1
set scan_twins {
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
    sky130_fd_sc_hd__dfbbp sky130_fd_sc_hd__sdfbbp
    sky130_fd_sc_hd__dfxbp sky130_fd_sc_hd__sdfxbp
    sky130_fd_sc_hd__dfrbp sky130_fd_sc_hd__sdfrbp
    sky130_fd_sc_hd__dfsbp sky130_fd_sc_hd__sdfsbp
    sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
    sky130_fd_sc_hd__dfbbn sky130_fd_sc_hd__sdfbbn
}
# The controllers make the test clocks and stay off the chains.
set scan_exclude {u_smp_ctrl.* u_dec_ctrl.*}
set scan_head_hclk {u_regs.burst*}
set scan_definitions $results/scan_chains.txt
set scan_roots {u_smp_ctrl.u_out_gate smp u_dec_ctrl.u_out_gate dec u_hclk_mux.u_cell hclk}
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set scan_band 40.0

# placement
set place_density 0.60
set port_buffer sky130_fd_sc_hd__buf_4
set min_layer met1
set max_layer met4
set clock_min_layer met3

# clock tree
set clock_domains {u_smp_ctrl.u_out_gate smp u_dec_ctrl.u_out_gate dec u_hclk_mux.u_cell hclk}
set clock_roots [dict keys $clock_domains]
set clock_ports {smp_clk dec_clk hclk test_clk}
set clock_ndr clock_double
set clock_port_buffer sky130_fd_sc_hd__clkbuf_8
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
# Ungated registers hang on a clkbuf_8 for each cluster of this many within
# this half perimeter (um). Sign-off wants 150 ps at every register clock pin
# at the typical corner, which a clkbuf_4 or a gate copy with more than about
# ten registers does not give once routed.
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set clock_leaf_size 12
set clock_leaf_span 150.0
# leaf drivers on one region buffer, and their half perimeter (um)
set clock_region_fanout 8
set clock_region_span 500.0
# regions on one hub buffer
set clock_hub_fanout 2
# up to this many regions stand at the hub themselves
set clock_direct_regions 24
# trunk length that one clkbuf_16 drives before a repeater is added (um)
set clock_trunk_reach 1400.0
# hub loads on one buffer of the stage that reaches the hub
set clock_trunk_fanout 8
# length of the last trunk wire, into the hub
set clock_trunk_tail 600.0
# Early branches are sized down through these cells while their registers
# stay this much before the latest and their slew within the limit.
set clock_balance_cells {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1
}
set clock_balance_gates {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
set clock_balance_tolerance 0.15
set clock_balance_slew 0.45
# Register clock pins keep sharp edges: sign-off allows 150 ps at the typical
# corner, about 0.28 ns here.
set clock_leaf_slew 0.15
set setup_margin 0.0
# Hold is repaired one mode at a time at both corners, as sign-off times it.
set hold_margin 0.10
set hold_modes {func capture shift}
# a clock gate copy for every cluster of this many registers within this
# half perimeter (um)
set gate_cluster_size 8
set gate_cluster_span 150.0
# Copies that clock an SRAM's capture registers take fewer of them, so that
# the macro's clk1 wire alone comes late enough for the read order.
set gate_capture_size 4
# SRAM read order: clk1 comes later than the branch of its capture
# registers by this ratio and margin. Its wire has a clkbuf_16 of its own at
# the capture gates. Further stages are clkbuf_4 at the pin, or a delay cell
# of about 0.85 ns at the slow corner where the order is short by more.
set order_wire_buffer sky130_fd_sc_hd__clkbuf_16
set order_buffer sky130_fd_sc_hd__clkbuf_4
set order_long_buffer sky130_fd_sc_hd__clkdlybuf4s50_2
set order_long_delay 0.9
set order_ratio 1.11
set order_margin 0.08

# routing
set layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# ECO
# hold margin at both corners for what the router and extraction still move
set eco_hold_margin 0.05
set eco_slew_margin 15
set eco_cap_margin 15
set eco_case_ports {scan_en test_mode}
set eco_clock_buffer sky130_fd_sc_hd__clkbuf_16
set eco_clock_reach 600.0
set eco_order_buffer sky130_fd_sc_hd__clkbuf_16
set eco_order_delay sky130_fd_sc_hd__clkdlybuf4s50_2
set eco_order_reach 150.0
set eco_port_buffer sky130_fd_sc_hd__buf_4
set eco_macro_buffer sky130_fd_sc_hd__buf_4
set eco_macro_reach 60.0
set eco_antenna_rounds 3
# parasitics of each corner: sign-off's SPEF where ECO_SPEF_DIR names its
# output folder, else the kit's rules
set eco_corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}
set eco_rc_rules [dict create \
    slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# speed grade
# A grade's file, named by the Makefile, sets what differs from these.
if {[info exists ::env(FLOW_GRADE)]} {
    source $::env(FLOW_GRADE)
}
