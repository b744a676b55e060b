# Global routing of the repaired placement, antenna repair and detailed routing

source flow/settings.tcl
set previous 6_groute
set tree_built 1
source flow/load.tcl

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_route -congestion_report_file $reports/6_congestion.rpt -verbose
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose

detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
check_antennas -report_file $reports/6_antennas.rpt

write_db $results/6_route.odb
write_def $results/6_route.def
