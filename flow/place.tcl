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
# buffer_ports passes over the scan outputs, which case analysis holds
# constant in the functional mode, so each gets its buffer here.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [regexp {__(clk)?buf_\d+$} [[[$driver getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] -buffer_name port_out -net_name port_out
    puts "[$bterm getName]: buffer after [[$driver getInst] getName]"
}
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_design {*}$repair_design_args

# scan_en tree
# scan_en is held constant in every mode, so repair skips its net and the
# later stages strip or shrink its buffers as cells off every timed path. The
# tree is repaired here with the case analysis lifted and a margin for the
# routed wire, and then kept as it is for the rest of the flow.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
set scan_enable_nets [list [[ord::get_db_block] findNet scan_en]]
set scan_enable_cells 0
for {set i 0} {$i < [llength $scan_enable_nets]} {incr i} {
    set net [lindex $scan_enable_nets $i]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {__(buf|inv)_} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr scan_enable_cells
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend scan_enable_nets [$output getNet]
            }
        }
    }
}
puts "scan_en tree kept: [llength $scan_enable_nets] nets, $scan_enable_cells buffers and inverters"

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
