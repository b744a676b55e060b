# ECO round of one mode on the routed database, timed on extracted wires

source flow/settings.tcl
set previous $::env(ECO_INPUT)
set mode $::env(MODE)
set corners {slow fast}
set tree_built 1
source flow/load.tcl
set repair_design_args {}
foreach hook [glob -nocomplain $hooks/eco.tcl] {
    source $hook
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_propagated_clock [all_clocks]

# parasitics of both corners
# Sign-off's SPEF describes the database that it read, so it serves the first
# round only. Later rounds extract their own with the same rules.
proc read_parasitics {label} {
    set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
    foreach {corner name} $::eco_corner_names {
        if {$spef_dir ne "" && $::previous eq "6_route" && $label eq "before"} {
            set spef $spef_dir/$name.spef
            if {![file exists $spef]} {
                error "no $name.spef in $spef_dir"
            }
        } else {
            set spef $::reports/8_eco_${::mode}_${label}_$name.spef
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file [dict get $::eco_rc_rules $corner]
            write_spef $spef
        }
        read_spef -corner $corner $spef
        puts "eco $::mode $label, $corner: parasitics from $spef"
    }
}

# worst slacks and electrical misses, each corner printed
proc report_state {label} {
    set setup {}
    set hold {}
    foreach corner $::corners {
        set value_setup [sta::worst_slack -max -scene $corner]
        set value_hold [sta::worst_slack -min -scene $corner]
        lappend setup $value_setup
        lappend hold $value_hold
        set misses {}
        foreach check {max_slew max_capacitance max_fanout} {
            sta::with_output_to_variable text {
                report_check_types -$check -violators -scene $corner
            }
            lappend misses $check [regexp -all {VIOLATED} $text]
        }
        puts [format "eco %s %s, %s: setup %.3f ns, hold %.3f ns, %s" $::mode $label $corner \
            $value_setup $value_hold $misses]
    }
    return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

# cell pins that break a limit at the slow corner
proc violating_pins {check} {
    sta::with_output_to_variable text {
        report_check_types -$check -violators -scene slow
    }
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-} $line -> inst_name pin_name]} continue
        set inst [$::block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
            lappend pins [$inst findITerm $pin_name]
        }
    }
    return $pins
}

# drivers of the nets that break the slew limit
proc slew_drivers {} {
    set drivers {}
    foreach iterm [violating_pins max_slew] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    return [dict values $drivers]
}

# scan_en tree, as placement marked it
proc scan_enable_tree {} {
    set nets [list [$::block findNet scan_en]]
    set cells {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {__(buf|inv)_} [[$inst getMaster] getName]]} continue
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list $nets $cells]
}

proc keep_scan_enable_tree {keep} {
    lassign [scan_enable_tree] nets cells
    foreach object [concat $nets $cells] {
        $object setDoNotTouch $keep
    }
    return [llength $cells]
}

# Port budgets follow the mean clock arrival that the timer saw when the
# constraints were read, so they are read again on the extracted wires, as
# sign-off reads them.
read_parasitics before
read_sdc [dict get $mode_sdcs $mode]
set_propagated_clock [all_clocks]
lassign [report_state "on $previous"] setup hold

remove_fillers
# cells by place and master, nets by pins
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
global_route -start_incremental

# electrical repair of every net
# The constraints hold scan_en and test_mode by case analysis, so their trees
# and the logic behind them count as constant and are skipped. Repair sees
# them with the case analysis lifted and the scan_en tree free, and the tree
# is kept again afterwards, new buffers included.
set case_values {}
foreach port $eco_case_ports {
    set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value in {0 1}} {
        dict set case_values $port $value
        unset_case_analysis [get_ports $port]
    }
}
keep_scan_enable_tree 0

# SRAM outputs with far loads
# Repair puts its buffer part way along the wire to the far capture
# register, which leaves the macro pin over its load limit. Each output pin
# over the limit, or with a load further than the reach, gets a buffer in the
# first row outside the macro's halo instead. Where a unit's band lies there,
# the buffer joins the band's group, or legal placement would push it out of
# the band and far from the pin.
set macro_outputs [lmap iterm [violating_pins max_capacitance] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set iterm
}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || $iterm in $macro_outputs} continue
        lassign [$iterm getAvgXY] found x y
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            lassign [$load getAvgXY] found load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > $eco_macro_reach * $dbu} {
                lappend macro_outputs $iterm
                break
            }
        }
    }
}
foreach iterm $macro_outputs {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    if {$y - [$box yMin] > [$box yMax] - $y} {
        set y [expr {[$box yMax] + ($macro_halo + 1.0) * $dbu}]
    } else {
        set y [expr {[$box yMin] - ($macro_halo + 1.0) * $dbu}]
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $eco_macro_buffer -net [[$iterm getNet] getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name macro_out -net_name macro_out]]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $buffer
            }
        }
    }
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin {*}$repair_design_args

# Repair leaves clock nets alone, so a clock buffer that breaks the slew
# limit gets the largest clock buffer, and where it has that already, its
# loads beyond the reach get a buffer of their own. The tree stage sizes its
# own cells and makes them dont-touch, so this serves only clock buffers that
# came later.
foreach inst [slew_drivers] {
    set master [[$inst getMaster] getName]
    if {![regexp {__clkbuf_\d+$} $master] || [$inst isDoNotTouch]} continue
    if {$master ne $eco_clock_buffer} {
        puts "eco $mode: [$inst getName] $master -> $eco_clock_buffer"
        replace_cell [$inst getName] $eco_clock_buffer
        continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    lassign [$output getAvgXY] found x y
    set far {}
    set kept {}
    set far_x 0
    set far_y 0
    foreach load [$net getITerms] {
        if {$load eq $output} continue
        lassign [$load getAvgXY] found load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $eco_clock_reach * $dbu} {
            set name [string map {\[ \\[ \] \\]} [[$load getInst] getName]/[[$load getMTerm] getName]]
            lappend far [get_pins $name]
            if {[[$load getInst] isDoNotTouch]} {
                lappend kept [$load getInst]
                [$load getInst] setDoNotTouch 0
            }
            set far_x [expr {$far_x + $load_x}]
            set far_y [expr {$far_y + $load_y}]
        }
    }
    if {[llength $far] == 0} continue
    set location [list [expr {$far_x / [llength $far] / double($dbu)}] [expr {$far_y / [llength $far] / double($dbu)}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $eco_clock_buffer -load_pins $far \
        -location $location -buffer_name clock_far -net_name clock_far]]
    foreach load_inst $kept {
        $load_inst setDoNotTouch 1
    }
    set far_net [[$buffer findITerm X] getNet]
    $far_net setSigType CLOCK
    $far_net setNonDefaultRule [$net getNonDefaultRule]
    puts "eco $mode: [llength $far] loads of [$net getName] moved to [$far_net getName]"
}

# The SRAM clk1 order stages are dont-touch, and a delay cell among them
# drives the wire to the next stage weakly. A chain stage over the slew limit gets a
# clock buffer right at its output to drive the wire, behind a delay cell that
# makes up for the faster edge, so the macro's clock stays later than its
# capture registers.
# Stages are picked by the length of their wire as well as by slew, because
# the estimate here reads a little under sign-off's extraction. A stage that
# is already a strong clock buffer was sized for its wire at the tree stage
# and is left alone unless it breaks the slew limit.
set slow_stages [slew_drivers]
set order_stages {}
foreach inst [$block getInsts] {
    if {[string match *_order* [$inst getName]] && ![string match *_drive* [$inst getName]]} {
        lappend order_stages $inst
    }
}
foreach inst $order_stages {
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [$output getAvgXY] found x y
    set reach 0
    foreach load [$net getITerms] {
        if {$load eq $output} continue
        lassign [$load getAvgXY] found load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    set strong [expr {[[$inst getMaster] getName] eq $eco_order_buffer}]
    if {($reach <= $eco_order_reach * $dbu || $strong) && $inst ni $slow_stages} continue
    set loads {}
    set kept {}
    foreach load [$net getITerms] {
        if {$load eq $output} continue
        set name [string map {\[ \\[ \] \\]} [[$load getInst] getName]/[[$load getMTerm] getName]]
        lappend loads [get_pins $name]
        if {[[$load getInst] isDoNotTouch]} {
            lappend kept [$load getInst]
            [$load getInst] setDoNotTouch 0
        }
    }
    $inst setDoNotTouch 0
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $eco_order_buffer -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name [$inst getName]_drive -net_name [$inst getName]_drive]]
    set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell $eco_order_delay \
        -load_pins [get_pins [$buffer getName]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name [$inst getName]_drive_delay -net_name [$inst getName]_drive_delay]]
    $inst setDoNotTouch 1
    $buffer setDoNotTouch 1
    $delay setDoNotTouch 1
    [[$delay findITerm X] getNet] setSigType CLOCK
    foreach load_inst $kept {
        $load_inst setDoNotTouch 1
    }
    set drive_net [[$buffer findITerm X] getNet]
    $drive_net setSigType CLOCK
    puts "eco $mode: order chain stage [$inst getName] drives its wire through [$buffer getName]"
}

# Outputs tied by logic are constant nets too, and keep a buf_1 into the
# port load.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__buf_[12]$} $master]} continue
    set input [[$inst findITerm A] getNet]
    set source [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    if {$source ne "NULL" && [string match *__conb_* [[[$source getInst] getMaster] getName]]} {
        puts "eco $mode: [$bterm getName] driver [$inst getName] $master -> $eco_port_buffer"
        replace_cell [$inst getName] $eco_port_buffer
    }
}

dict for {port value} $case_values {
    set_case_analysis $value [get_ports $port]
}
puts "eco $mode: scan_en tree kept, [keep_scan_enable_tree 1] buffers and inverters"

# timing
lassign [report_state "after electrical repair"] setup hold
if {$setup < 0.0} {
    repair_timing -setup -setup_margin $setup_margin
}
if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# legal placement
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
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
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
puts "eco $mode: [dict size $touched] nets routed again"

# incremental routing
# Rerouted nets can break the antenna rules again, so the repair and the
# router run until the check is clean or the rounds are spent.
set changed [expr {[dict size $touched] > 0}]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
if {$changed} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/8_eco_${mode}_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
    for {set round 1} {$round < $eco_antenna_rounds} {incr round} {
        if {[check_antennas] == 0} break
        repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
        detailed_route -output_drc $reports/8_eco_${mode}_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
    }
}

set last [expr {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)}]
if {$last} {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    source flow/fill.tcl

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

if {$changed} {
    read_parasitics after
    read_sdc [dict get $mode_sdcs $mode]
    set_propagated_clock [all_clocks]
    report_state "after the round"
}
