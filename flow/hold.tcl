# Hold repair of one mode at the slow and the fast corner, on a checkpoint
# that it writes back. The stage runs it once for each mode in turn, because
# each mode's port budgets follow its own mean clock arrival, which only a
# session with that mode alone measures as sign-off does.

source flow/settings.tcl
set previous $::env(CHECKPOINT)
set mode $::env(MODE)
set corners {slow fast}
set tree_built 1
source flow/load.tcl

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[string match 6_* $previous]} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

puts "hold of $mode on $previous before repair:"
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
puts "hold of $mode on $previous after repair:"
report_worst_slack -min
report_worst_slack -max

write_db $results/$previous.odb
