# ECO round on the routed database for one mode: extracted timing at the slow
# and the fast corner, and where setup or hold still fails, repair, legal
# placement and incremental routing of the nets that changed. The last round
# adds the fill.

source flow/settings.tcl
set previous $::env(ECO_INPUT)
set mode $::env(MODE)
set corners {slow fast}
set tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "eco %s on %s: setup %.3f ns, hold %.3f ns" $mode $previous $setup $hold]

if {$setup < 0.0 || $hold < $eco_hold_margin} {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    global_route -start_incremental
    if {$setup < 0.0} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    check_placement -verbose

    # wires of every net on a cell that is new, moved or resized
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco $mode: [dict size $touched] nets routed again"
    global_route -end_incremental
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/8_eco_${mode}_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    puts [format "eco %s after repair: setup %.3f ns, hold %.3f ns" $mode [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

if {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)} {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    density_fill -rules $platform/fill.json
    check_antennas -report_file $reports/8_eco_antennas.rpt
    write_def $results/8_eco.def
    write_verilog $results/8_eco.v
}
write_db $results/8_eco.odb
