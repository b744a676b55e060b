# Global placement, scan stitch, repair and legal placement

source flow/settings.tcl
set previous 3_scan
source flow/load.tcl
set repair_design_args {}
foreach hook [glob -nocomplain $hooks/place.tcl] {
    source $hook
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_placement -timing_driven -density $place_density
write_db $results/4_place_global.odb

source flow/scan_stitch.tcl

# port buffers, ties and electrical repair
estimate_parasitics -placement
buffer_ports
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_design {*}$repair_design_args

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/4_place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt

write_db $results/4_place.odb
write_def $results/4_place.def
write_verilog $results/4_place.v
