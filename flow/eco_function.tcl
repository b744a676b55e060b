# Functional ECO on the routed database: the patched RTL's changed cones are
# copied in, placed beside their loads and routed, and nothing else moves

source flow/settings.tcl
set previous $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set corners {slow fast}
set tree_built 1
source flow/load.tcl
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# state before the change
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

# Fill cells and metal fill go, and come back once the new wires are in.
remove_fillers
set metal_fill 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr metal_fill
}
puts "eco: $metal_fill metal fill shapes removed"
global_route -start_incremental

proc find_or_create_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc connect_pins {inst connections} {
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        $iterm connect [find_or_create_net $net_name]
    }
}

# copied cones
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    connect_pins $inst $connections
    lappend added $inst
}

# New registers take the scan twin of their synthesized flop. Clock, reset and
# scan follow the nearest register on the same clock and reset, below.
set new_registers {}
foreach register $eco_registers {
    lassign $register name master_name clock_pin reset_pins connections siblings
    regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master_name -> family drive
    if {![dict exists $scan_twins $family]} {
        error "eco: no scan twin of $master_name"
    }
    # the database keeps the brackets of bus bits escaped in instance names
    set name [string map [list \[ \\\[ \] \\\]] $name]
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $family]_$drive] $name]
    connect_pins $inst $connections
    lappend added $inst
    lappend new_registers [list $inst $clock_pin $reset_pins $siblings]
}

# changed registers take their new cones
set orphans {}
foreach rewire $eco_rewires {
    lassign $rewire inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no register $inst_name"
    }
    set iterm [$inst findITerm $pin]
    lappend orphans [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [find_or_create_net $net_name]
}
puts "eco: [llength $eco_cells] cells and [llength $eco_registers] registers added, [llength $eco_rewires] register inputs rewired"

# Gates of the old cones that no longer reach a load go, back from the
# rewired inputs, and so do the antenna diodes on the nets that they leave.
proc loaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set removed {}
while {[llength $orphans] > 0} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL" || [loaded $net]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(s?df|s?edf|dlx|s?dlclkp)} $master] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
            error "eco: [$inst getName] ($master) has lost every load"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend orphans [[$iterm getNet] getName]
            }
        }
        lappend removed [list [$inst getName] $master]
        odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells removed: [lsort -index 1 $removed]"

# places
# A new register first goes to the mean of the old pins that it connects to,
# and then beside the nearest register on its clock and reset, whose clock
# leaf and scan enable it joins, so that those nets stay short. A new gate
# goes to the mean of its loads, so that a copied cone gathers at the
# registers that it feeds and only its inputs run far, from the old drivers.
# Passes repeat until gates that feed other new gates have places too.
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}
proc mean_place {inst pins} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other $pins {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {$other_inst in $::added && ![dict exists $::placed [$other_inst getName]]} continue
        lassign [pin_xy $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        return 0
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set ::placed [$inst getName] 1
    return 1
}
set placed {}
foreach register $new_registers {
    set inst [lindex $register 0]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend pins {*}[[$iterm getNet] getITerms]
        }
    }
    if {[mean_place $inst $pins]} continue
    # only new gates around it: the old pins one gate further out
    set far {}
    foreach pin $pins {
        if {[$pin getInst] eq $inst} continue
        foreach iterm [[$pin getInst] getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend far {*}[[$iterm getNet] getITerms]
            }
        }
    }
    if {![mean_place $inst $far]} {
        error "eco: no place for [$inst getName]"
    }
}

# clock, reset and scan of the new registers
# The nearest register on the same clock and reset lends its clock leaf,
# reset and scan enable, and the new register goes into its scan chain just
# ahead of it.
# Clock leaves and the scan enable tree are dont-touch nets, opened only for
# the new pin.
proc connect_kept {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

set chain_inserts {}
foreach register $new_registers {
    lassign $register inst clock_pin reset_pins siblings
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set nearest ""
    set best 0
    foreach name $siblings {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL" || [[$sibling findITerm SCD] getNet] eq "NULL"} continue
        set distance [expr {abs([[$sibling getBBox] xMin] - $x) + abs([[$sibling getBBox] yMin] - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $sibling
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "eco: no scan register beside [$inst getName]"
    }
    foreach pin [concat $clock_pin $reset_pins SCE] {
        connect_kept [$inst findITerm $pin] [[$nearest findITerm $pin] getNet]
    }
    set scan_in [[$nearest findITerm SCD] getNet]
    connect_kept [$inst findITerm SCD] $scan_in
    set kept [$scan_in isDoNotTouch]
    $scan_in setDoNotTouch 0
    [$nearest findITerm SCD] disconnect
    $scan_in setDoNotTouch $kept
    connect_kept [$nearest findITerm SCD] [[$inst findITerm Q] getNet]
    lappend chain_inserts [$nearest getName] [$inst getName]
    $inst setLocation [[$nearest getBBox] xMin] [[$nearest getBBox] yMin]
    puts [format "eco: %s on the clock leaf %s of %s, %.1f um away, ahead of it in its chain" \
        [$inst getName] [[[$nearest findITerm $clock_pin] getNet] getName] [$nearest getName] [expr {$best / double($dbu)}]]
}


for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        if {[dict exists $placed [$inst getName]]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins {*}[[$iterm getNet] getITerms]
            }
        }
        mean_place $inst $pins
    }
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
        error "eco: no place for [$inst getName]"
    }
}

# New cells whose place lies in a unit's band join the band's group, or legal
# placement would push them out of it.
foreach inst $added {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
            }
        }
    }
}

# the clock trees and their wires
# The router rips up neighbours to clear its violations, and so would move
# clock wires near the new cells. Every clock net whose pins stay as they were
# is marked special while the router runs, and the new cells keep clear of
# these wires, which leaves them as they are.
set held_clocks {}
set front {}
foreach root $clock_roots {
    foreach pin [[$block findInst $root] getITerms] {
        if {[$pin isOutputSignal]} {
            lappend front [$pin getNet]
        }
    }
}
while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net in $held_clocks || [$net isSpecial]} continue
    set changed 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] in $added} {
            set changed 1
        }
    }
    if {!$changed} {
        lappend held_clocks $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(clkbuf|clkinv|buf|inv|s?dlclkp|clkdlybuf)} [[$inst getMaster] getName]]} continue
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend front [$pin getNet]
            }
        }
    }
}
puts "eco: [llength $held_clocks] clock nets held"
proc wire_shapes {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $found
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        lappend found [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $found]
}
set held_wires {}
set held_shapes {}
foreach net $held_clocks {
    dict set held_wires [$net getName] [wire_shapes $net]
    foreach item [dict get $held_wires [$net getName]] {
        lassign $item layers x0 y0 x1 y1
        if {[lsearch -regexp $layers {^met[12]$}] >= 0} {
            lappend held_shapes [list $x0 $y0 $x1 $y1]
        }
    }
}

# legal placement with every other cell locked
# A new cell near a held wire would have its pins shut in, or make the router
# move the wire, so blockages cover the held wires near the new cells, widened
# by a margin, while the cells are placed.
set held_margin [expr {int(2.0 * $dbu)}]
set held_reach [expr {int(60.0 * $dbu)}]
proc near_held_wire {inst} {
    set box [$inst getBBox]
    set margin $::held_margin
    foreach rect $::held_shapes {
        lassign $rect x0 y0 x1 y1
        if {$x0 < [$box xMax] + $margin && [$box xMin] - $margin < $x1 &&
            $y0 < [$box yMax] + $margin && [$box yMin] - $margin < $y1} {
            return 1
        }
    }
    return 0
}

proc legalize {cells} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {$inst in $cells || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set blockages {}
    set margin $::held_margin
    set reach $::held_reach
    foreach rect $::held_shapes {
        lassign $rect x0 y0 x1 y1
        foreach inst $cells {
            set box [$inst getBBox]
            if {$x0 < [$box xMax] + $reach && [$box xMin] - $reach < $x1 &&
                $y0 < [$box yMax] + $reach && [$box yMin] - $reach < $y1} {
                lappend blockages [odb::dbBlockage_create $::block [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                    [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
                break
            }
        }
    }
    puts "eco: [llength $blockages] blockages over held clock wires"
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst $cells {
        if {[near_held_wire $inst]} {
            error "eco: [$inst getName] lies by a held clock wire"
        }
        puts [format "eco: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {[[$inst getBBox] xMin] / double($::dbu)}] [expr {[[$inst getBBox] yMin] / double($::dbu)}]]
    }
}
legalize $added

# scan chains with the new registers
set chains_in [open $scan_definitions]
set chain_text [read $chains_in]
close $chains_in
set chains_out [open $results/${output}_scan_chains.txt w]
set pending {}
foreach {sibling name} $chain_inserts {
    dict lappend pending $sibling $name
}
set lines {}
set header_index -1
set length 0
foreach line [split [string trimright $chain_text \n] \n] {
    if {[regexp {^chain } $line]} {
        if {$header_index >= 0} {
            lset lines $header_index [regsub {\d+$} [lindex $lines $header_index] $length]
        }
        lappend lines $line
        set header_index [expr {[llength $lines] - 1}]
        set length 0
        continue
    }
    if {[regexp {^  (\S+)$} $line -> flop]} {
        if {[dict exists $pending $flop]} {
            foreach name [dict get $pending $flop] {
                lappend lines "  $name"
                incr length
            }
            dict unset pending $flop
        }
        incr length
    }
    lappend lines $line
}
if {$header_index >= 0} {
    lset lines $header_index [regsub {\d+$} [lindex $lines $header_index] $length]
}
if {[dict size $pending] > 0} {
    error "eco: [dict keys $pending] not found in $scan_definitions"
}
foreach line $lines {
    puts $chains_out $line
}
close $chains_out

# nets whose pins changed or whose cells moved since a snapshot
proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    set nets {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    return [list $cells $nets]
}

proc changed_nets {state} {
    lassign $state cells nets
    set touched {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] &&
            [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    return $touched
}

# incremental routing of the changed nets, with antenna repair until the
# check is clean, and the held clock wires checked afterwards
proc reroute {touched} {
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach net $::held_clocks {
        $net setSpecial
    }
    global_route -end_incremental
    repair_antennas $::antenna_diode -iterations $::antenna_iterations -ratio_margin $::antenna_margin
    set drc $::reports/${::output}_drc.rpt
    detailed_route -output_drc $drc -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 1
    for {set round 1} {$round < $::eco_antenna_rounds} {incr round} {
        if {[check_antennas] == 0} break
        repair_antennas $::antenna_diode -iterations $::antenna_iterations -ratio_margin $::antenna_margin
        detailed_route -output_drc $drc -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 1
    }
    foreach net $::held_clocks {
        $net clearSpecial
        if {[wire_shapes $net] ne [dict get $::held_wires [$net getName]]} {
            error "eco: the router changed the held clock net [$net getName]"
        }
    }
}

set touched [changed_nets [list $before $pins_before]]
puts "eco: [dict size $touched] nets routed: [lsort [dict keys $touched]]"
reroute $touched

# electrical repair of the ECO's nets
# The new cones may load a net far from its driver. Repair runs on extracted
# wires, with every net that the ECO left alone and every cell that it did not
# add kept as they are, so that it buffers the new loads rather than resize
# or move a frozen cell.
proc read_parasitics {label} {
    foreach {corner name} $::eco_corner_names {
        set spef $::reports/${::output}_${label}_$name.spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [dict get $::eco_rc_rules $corner]
        write_spef $spef
        read_spef -corner $corner $spef
    }
}
read_parasitics routed
set_propagated_clock [all_clocks]
set state [snapshot]
global_route -start_incremental
set kept_nets {}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isDoNotTouch] || [$net isSpecial]} continue
    $net setDoNotTouch 1
    lappend kept_nets $net
}
set kept_cells {}
foreach inst [$block getInsts] {
    if {$inst in $added || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend kept_cells $inst
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
foreach net $kept_nets {
    $net setDoNotTouch 0
}
foreach inst $kept_cells {
    $inst setDoNotTouch 0
}
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists [lindex $state 0] [$inst getName]]} {
        lappend repair_cells $inst
    }
}
puts "eco: repair added [llength $repair_cells] cells"
if {[llength $repair_cells] > 0} {
    legalize $repair_cells
}
set repaired [changed_nets $state]
puts "eco: [dict size $repaired] nets routed after repair: [lsort [dict keys $repaired]]"
set touched [dict merge $touched $repaired]
reroute $repaired

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
density_fill -rules $platform/fill.json

# routing and antenna checks
set antenna_nets [check_antennas -report_file $reports/${output}_antennas.rpt]
drt::check_drc -output_file $reports/${output}_check.rpt
set markers 0
set report [open $reports/${output}_check.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $report
puts "eco checks: $antenna_nets antenna nets, $markers routing markers"
if {$antenna_nets != 0 || $markers != 0} {
    error "the ECO database fails the antenna or routing check"
}

write_db $results/$output.odb
write_def $results/$output.def
write_verilog $results/$output.v

# cells added, removed, resized and moved, for the record; fill cells are
# counted apart, since they come back wherever the rows are free
set report [open $reports/${output}_changes.txt w]
set fill_changes 0
set now {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set now $name 1
    set fill [string match *__fill_* $master]
    if {![dict exists $before $name]} {
        if {$fill} {
            incr fill_changes
        } else {
            puts $report "added $name $master"
        }
        continue
    }
    lassign [dict get $before $name] location old_master
    if {$fill && ($old_master ne $master || $location ne [$inst getLocation])} {
        incr fill_changes
    } elseif {$old_master ne $master} {
        puts $report "resized $name $old_master $master"
    } elseif {$location ne [$inst getLocation]} {
        puts $report "moved $name $location [$inst getLocation]"
    }
}
dict for {name state} $before {
    if {[dict exists $now $name]} continue
    if {[string match *__fill_* [lindex $state 1]]} {
        incr fill_changes
    } else {
        puts $report "removed $name [lindex $state 1]"
    }
}
puts $report "fill cells added, removed or changed $fill_changes"
puts $report "nets routed again [dict size $touched]"
close $report
