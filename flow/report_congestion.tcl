# Global routing of a placed checkpoint, for its congestion only; nothing is saved

source flow/settings.tcl
set previous $::env(CHECKPOINT)
source flow/load.tcl

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/${previous}_congestion.rpt
