# Clock trees from the controllers at the west pins, then setup and hold repair

source flow/settings.tcl
set previous 4_place
set corners {slow fast}
source flow/load.tcl
set cts_args {}
foreach hook [glob -nocomplain $hooks/cts.tcl] {
    source $hook
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable {*}$cts_args

# Port budgets follow the tree, so the constraints are read again with the
# tree built, now for every mode and corner.
source flow/scenes.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency > $reports/5_cts_latency.txt
report_clock_skew > $reports/5_cts_skew.txt
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/5_cts_hold.txt

write_db $results/5_cts.odb
write_def $results/5_cts.def
