# Global routing and setup repair on routed estimates; hold follows one mode
# at a time in flow/hold.tcl, and flow/detail_route.tcl routes the result

source flow/settings.tcl
set previous 5_cts
set corners {slow fast}
set tree_built 1
source flow/load.tcl
foreach hook [glob -nocomplain $hooks/route.tcl] {
    source $hook
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_route -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

write_db $results/6_groute.odb
