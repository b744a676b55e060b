# ECO round on the routed database for one mode: extracted timing at the slow
# and the fast corner, and where setup or hold still fails, repair, legal
# placement and incremental routing of the nets that changed. The last round
# adds the fill and checks the routing and the antenna rules.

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

# worst setup and hold slack in ns, over both scenes, with each scene printed
proc worst_slacks {label} {
    set setup {}
    set hold {}
    foreach corner $::corners {
        lappend setup [sta::worst_slack -max -scene $corner]
        lappend hold [sta::worst_slack -min -scene $corner]
    }
    foreach corner $::corners value_setup $setup value_hold $hold {
        puts [format "eco %s %s, %s: setup %.3f ns, hold %.3f ns" $::mode $label $corner $value_setup $value_hold]
    }
    return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
lassign [worst_slacks "on $previous"] setup hold
set repair [expr {$setup < 0.0 || $hold < $eco_hold_margin}]
puts "eco $mode: [expr {$repair ? {repair} : {nothing to repair}}]"

if {$repair} {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    global_route -start_incremental
    if {$setup < 0.0} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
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
}

set last [expr {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)}]
if {$last} {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    density_fill -rules $platform/fill.json

    # routing and antenna checks of the final database
    set antenna_nets [check_antennas -report_file $reports/8_eco_antennas.rpt]
    drt::check_drc -output_file $reports/8_eco_check.rpt
    set markers 0
    set report [open $reports/8_eco_check.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $report
    puts "eco checks: $antenna_nets antenna nets, $markers routing markers"
    if {$antenna_nets != 0 || $markers != 0} {
        error "the final database fails the antenna or routing check"
    }
}

# The database is written ahead of the second extraction, which may drop the
# router's patches.
write_db $results/8_eco.odb
if {$last} {
    write_def $results/8_eco.def
    write_verilog $results/8_eco.v
}

if {$repair} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    worst_slacks "after repair"
}
