# Clock electrical ECO on the routed database: a shorter dec root, far macro
# clk0 branches on the root, and SRAM clk1 drivers near their pins

source flow/settings.tcl
set previous $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set corners {slow fast}
set tree_built 1
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
# Every other wire is held, so the routing margin that the layer adjustments
# keep for the rest of the design is not needed, and the few new clock wires
# get the tracks that are free.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer 0.0
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# state before the change
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}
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
set before [snapshot]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# Routed length of a net and the point of its wire nearest to a given
# distance from the driver, along the wire. Each segment's end points are
# joined into a graph, and distances are taken from the point nearest to the
# driver's pin.
proc wire_segments {net} {
    set segments {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {$x1 - $x0 >= $y1 - $y0} {
            set y [expr {($y0 + $y1) / 2}]
            lappend segments [list $x0 $y $x1 $y]
        } else {
            set x [expr {($x0 + $x1) / 2}]
            lappend segments [list $x $y0 $x $y1]
        }
    }
    return $segments
}

proc wire_length {net} {
    set total 0
    foreach segment [wire_segments $net] {
        lassign $segment x0 y0 x1 y1
        incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $total
}

proc node_key {x y} {
    set step [expr {int(1.0 * $::dbu)}]
    return "[expr {round(double($x) / $step)}],[expr {round(double($y) / $step)}]"
}

# The wire as a graph: segment ends are nodes, segments and the vias between
# layers are edges, and a segment that another one meets along its length is
# cut there. Distances and predecessors are taken from the driver's pin.
proc wire_graph {net} {
    set segments [wire_segments $net]
    set snap [expr {int(1.0 * $::dbu)}]
    set nodes {}
    set edges {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set a [node_key $x0 $y0]
        set b [node_key $x1 $y1]
        dict set nodes $a [list $x0 $y0]
        dict set nodes $b [list $x1 $y1]
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        dict lappend edges $a [list $b $length]
        dict lappend edges $b [list $a $length]
    }
    set keys [dict keys $nodes]
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        foreach key $keys {
            lassign [dict get $nodes $key] x y
            if {$x0 == $x1 && abs($x - $x0) <= $snap && $y > min($y0, $y1) && $y < max($y0, $y1)} {
                set along [list [expr {abs($y - $y0)}] [expr {abs($y1 - $y)}]]
            } elseif {$y0 == $y1 && abs($y - $y0) <= $snap && $x > min($x0, $x1) && $x < max($x0, $x1)} {
                set along [list [expr {abs($x - $x0)}] [expr {abs($x1 - $x)}]]
            } else {
                continue
            }
            foreach end [list [node_key $x0 $y0] [node_key $x1 $y1]] length $along {
                dict lappend edges $key [list $end $length]
                dict lappend edges $end [list $key $length]
            }
        }
    }
    foreach a $keys {
        lassign [dict get $nodes $a] ax ay
        foreach b $keys {
            if {$a eq $b} continue
            lassign [dict get $nodes $b] bx by
            set gap [expr {abs($ax - $bx) + abs($ay - $by)}]
            if {$gap <= 2 * $snap} {
                dict lappend edges $a [list $b $gap]
            }
        }
    }
    set start [nearest_node $nodes [pin_xy [driver_of $net]]]
    set distance [dict create $start 0]
    set previous [dict create $start ""]
    set open [list $start]
    while {[llength $open] > 0} {
        set open [lsort -command [list by_distance $distance] $open]
        set node [lindex $open 0]
        set open [lrange $open 1 end]
        foreach edge [dict get $edges $node] {
            lassign $edge next length
            set candidate [expr {[dict get $distance $node] + $length}]
            if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
                dict set distance $next $candidate
                dict set previous $next $node
                lappend open $next
            }
        }
    }
    return [list $nodes $distance $previous]
}

proc nearest_node {nodes xy} {
    lassign $xy px py
    set found ""
    dict for {key point} $nodes {
        lassign $point x y
        set gap [expr {abs($x - $px) + abs($y - $py)}]
        if {$found eq "" || $gap < $best} {
            set found $key
            set best $gap
        }
    }
    return $found
}

proc by_distance {distance a b} {
    expr {[dict get $distance $a] - [dict get $distance $b]}
}

# the point of the wire on the way from the driver to a node, at a given
# distance from the driver
proc point_on_path {graph node goal} {
    lassign $graph nodes distance previous
    while {[dict get $previous $node] ne ""} {
        set before [dict get $previous $node]
        set far [dict get $distance $node]
        set near [dict get $distance $before]
        if {$goal >= $near} {
            lassign [dict get $nodes $before] x0 y0
            lassign [dict get $nodes $node] x1 y1
            set t [expr {$far > $near ? double($goal - $near) / ($far - $near) : 0.0}]
            return [list [expr {round($x0 + $t * ($x1 - $x0))}] [expr {round($y0 + $t * ($y1 - $y0))}]]
        }
        set node $before
    }
    return [dict get $nodes $node]
}

# the point at a fraction of the way to the farthest end of the wire
proc point_along {net fraction} {
    set graph [wire_graph $net]
    lassign $graph nodes distance
    set far 0
    set end ""
    dict for {key value} $distance {
        if {$value > $far} {
            set far $value
            set end $key
        }
    }
    return [list {*}[point_on_path $graph $end [expr {$fraction * $far}]] $far]
}

# the point a given length of wire before a load pin
proc point_before {net iterm length} {
    set graph [wire_graph $net]
    lassign $graph nodes distance
    set end [nearest_node $nodes [pin_xy $iterm]]
    set far [dict get $distance $end]
    return [point_on_path $graph $end [expr {max(0, $far - $length)}]]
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

proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set kept_net 0
    if {$old ne "NULL"} {
        set kept_net [$old isDoNotTouch]
        $old setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} {
        $old setDoNotTouch $kept_net
    }
    $inst setDoNotTouch $kept_inst
}

# A new tree buffer and its output net, named as the tree's own, with the
# tree's rule on its wires.
set ndr [$block findNonDefaultRule $clock_ndr]
set added {}
proc new_buffer {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set cell [$inst getMaster]
    $inst setLocation [expr {round($x - [$cell getWidth] / 2.0)}] [expr {round($y - [$cell getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    $net setNonDefaultRule $::ndr
    [$inst findITerm X] connect $net
    lappend ::added $inst
    return $inst
}

set changes {}
proc note {text} {
    lappend ::changes $text
    puts "eco: $text"
}

# the dec root
# The root buffer stands at the west edge and drives 2,000 um of met3 to the
# trunk buffers at the hub. It is limited by the wire's capacitance, and a
# repeater adds a whole stage (0.26 ns) to every dec sink, so the trunk
# buffers move back along the wire instead, to 1,400 um from the root. The
# root wire gets shorter and the trunk wires longer by as much, which leaves
# the insertion about where it was.
set eco_root_nets {clock_root_dec_net}
set eco_root_reach 1400.0
set moved {}
set wanted {}
foreach name $eco_root_nets {
    set net [$block findNet $name]
    lassign [point_along $net 1.0] - - far
    lassign [point_along $net [expr {$eco_root_reach * $dbu / double($far)}]] x y
    set root_end [list $x $y]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lappend moved $inst
        lappend wanted [list $inst [list [list $x $y]]]
        note [format "moved %s back along %s to %.0f um of its %.0f um" [$inst getName] $name $eco_root_reach [expr {$far / double($dbu)}]]
    }
}

# far macro clk0 branches
# Two dec region buffers stand at the hub and drive 1.8 and 2.5 mm of wire to
# the clk0 leaf of a metric buffer macro. Each moves onto the root wire where
# it passes above its macro and takes the root as its input, so its wire
# runs only down the channel. These branches then have one stage fewer than
# the rest of dec, and the write clocks of these macros come about 0.8 ns
# before the dec registers, which their 8.2 ns of write setup slack allows.
set eco_root_regions {clock_region_dec_0 clock_region_dec_1}
foreach name $eco_root_regions {
    set inst [$block findInst $name]
    set root_net [$block findNet [lindex $eco_root_nets 0]]
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [pin_xy [lindex $loads 0]] leaf_x leaf_y
    set best ""
    set along_x [expr {min($leaf_x, [lindex $root_end 0])}]
    foreach segment [wire_segments $root_net] {
        lassign $segment x0 y0 x1 y1
        if {$y0 != $y1 || $along_x < min($x0, $x1) || $along_x > max($x0, $x1)} continue
        if {$best eq "" || $y0 < [lindex $best 1]} {
            set best [list $along_x $y0]
        }
    }
    if {$best eq ""} {
        error "eco: the root wire does not pass above [$inst getName]'s load"
    }
    set old [[$inst findITerm A] getNet]
    reconnect [$inst findITerm A] $root_net
    lappend moved $inst
    lappend wanted [list $inst [list $best]]
    note [format "moved %s from %s onto %s, above its load at x %.0f um" $name [$old getName] [$root_net getName] [expr {$leaf_x / double($dbu)}]]
}

# small region buffers on long wires
set eco_resized {clock_region_dec_9 sky130_fd_sc_hd__clkbuf_8}
set resized {}
foreach {name master} $eco_resized {
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $master]
    $inst setDoNotTouch 1
    lappend resized $inst
    set box [$inst getBBox]
    lappend wanted [list $inst [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]]
    note [format "resized %s %s to %s (%.0f um of wire)" $name $old $master \
        [expr {[wire_length [[driver_of [[$inst findITerm X] getNet]] getNet]] / double($dbu)}]]
}

# SRAM clk1 drivers near the pins
# The last clk1 buffer stands at the capture gates, so the wire to the pin is
# long and the pin's edge slow. Where that buffer drives only the pin (and
# antenna loads), it moves onto its wire, 250 um before the pin, and its
# input takes the rest of the wire, so the branch keeps its stages. A pin fed
# straight by its first buffer gets a second one there, as the other clk1
# branches have. With 250 um left the edge at the pin stays under 0.1 ns at
# the typical corner, and the buffer that drives the long part of the wire
# gets a sharper edge than with the buffer at the pin. Where no row is free
# there, a place at another length of wire before the pin is taken.
set eco_pin_reach 100.0
set eco_pin_wire 250.0
set eco_pin_wire_others {200.0 300.0 150.0 350.0 400.0}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set pin [$inst findITerm clk1]
    set net [$pin getNet]
    set driver [[driver_of $net] getInst]
    lassign [pin_xy $pin] pin_x pin_y
    lassign [pin_xy [driver_of $net]] driver_x driver_y
    set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
    if {$distance <= $eco_pin_reach} continue
    set others [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && $iterm ne $pin && ![string match antload* [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]
    set points [lmap length [list $eco_pin_wire {*}$eco_pin_wire_others] {point_before $net $pin [expr {$length * $dbu}]}]
    lassign [lindex $points 0] x y
    if {[string match clock_order_* [$driver getName]] && [llength $others] == 0} {
        # Antenna loads up the wire from the buffer's new place go with that
        # part of the wire onto the buffer's input.
        set input [[$driver findITerm A] getNet]
        set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        foreach iterm [$net getITerms] {
            if {![string match antload* [[$iterm getInst] getName]]} continue
            lassign [pin_xy $iterm] load_x load_y
            if {abs($load_x - $pin_x) + abs($load_y - $pin_y) > $reach} {
                reconnect $iterm $input
                note "moved [[$iterm getInst] getName] from [$net getName] onto [$input getName]"
            }
        }
        lappend moved $driver
        lappend wanted [list $driver $points]
        note [format "moved %s from %.0f um away to %.0f um of wire before %s/clk1" [$driver getName] $distance $eco_pin_wire [$inst getName]]
    } else {
        set name clock_pin_[string map {. _ [ {} ] {} \\ {}} [$inst getName]]_clk1
        set buffer [new_buffer $eco_order_buffer $name $x $y]
        lappend wanted [list $buffer $points]
        reconnect $pin [[$buffer findITerm X] getNet]
        reconnect [$buffer findITerm A] $net
        note [format "added %s %s %.0f um of wire before %s/clk1, %.0f um from %s" $name $eco_order_buffer $eco_pin_wire [$inst getName] $distance [$driver getName]]
    }
}
foreach inst $added {
    $inst setDoNotTouch 1
}

# nets to route again and nets to hold
# Every net whose pins stay as they were, clock or signal, is marked special
# while the router runs, so the router leaves its wires as they are.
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

# places
# Every held wire stays where it is, so a new or moved cell needs a free
# stretch of row with no cell and no held met1 or met2 wire over it, or the
# router finds no way into its pins. Each cell takes the free site nearest
# to its wanted place, searched row by row.
set site_margin [expr {int(1.0 * $dbu)}]
set site_reach [expr {int(150.0 * $dbu)}]
proc free_site {inst x y obstacles} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set margin $::site_margin
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y - $y) > $::site_reach || [$box xMax] < $x - $::site_reach || [$box xMin] > $x + $::site_reach} continue
        set site [[$row getSite] getWidth]
        set busy {}
        foreach item $obstacles {
            lassign $item x0 y0 x1 y1
            if {$y1 <= $row_y || $y0 >= $row_y + $height} continue
            lappend busy [list $x0 $x1]
        }
        set busy [lsort -integer -index 0 $busy]
        # free stretches of the row
        set start [$box xMin]
        set stretches {}
        foreach span $busy {
            lassign $span x0 x1
            if {$x0 > $start} {
                lappend stretches [list $start $x0]
            }
            set start [expr {max($start, $x1)}]
        }
        lappend stretches [list $start [$box xMax]]
        foreach stretch $stretches {
            lassign $stretch x0 x1
            set low [expr {[$box xMin] + (($x0 - [$box xMin] + $site - 1) / $site) * $site}]
            set high [expr {$x1 - $width}]
            if {$high < $low} continue
            set want [expr {max($low, min($high, $x - $width / 2))}]
            set want [expr {[$box xMin] + (($want - [$box xMin]) / $site) * $site}]
            if {$want < $low} {
                set want [expr {$want + $site}]
            }
            if {$want > $high} continue
            set distance [expr {abs($want + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $want $row_y [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free site near [$inst getName]"
    }
    return [lrange $best 1 end]
}

proc place_cells {wanted touched} {
    set moving [lmap item $wanted {lindex $item 0}]
    foreach inst $moving {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set touched [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    # cells and held met1 and met2 wires near the wanted places
    set reach [expr {$::site_reach + int(20.0 * $::dbu)}]
    set near {}
    foreach item $wanted {
        foreach point [lindex $item 1] {
            lassign $point x y
            lappend near [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
        }
    }
    set obstacles {}
    foreach other [$::block getInsts] {
        if {$other in $moving || [$other getPlacementStatus] eq "NONE"} continue
        set box [$other getBBox]
        foreach window $near {
            lassign $window wx0 wy0 wx1 wy1
            if {[$box xMax] > $wx0 && [$box xMin] < $wx1 && [$box yMax] > $wy0 && [$box yMin] < $wy1} {
                lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                break
            }
        }
    }
    set margin $::site_margin
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
        set box [$net getTermBBox]
        set inside 0
        foreach window $near {
            lassign $window wx0 wy0 wx1 wy1
            if {[$box xMax] + $reach > $wx0 && [$box xMin] - $reach < $wx1 && [$box yMax] + $reach > $wy0 && [$box yMin] - $reach < $wy1} {
                set inside 1
                break
            }
        }
        if {!$inside} continue
        foreach item [wire_shapes $net] {
            lassign $item layers x0 y0 x1 y1
            if {[lsearch -regexp $layers {^met[12]$}] < 0} continue
            lappend obstacles [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
    puts "eco: [llength $obstacles] cells and held wires near the new places"

    # Where a cell has several wanted places, later ones cost 20 um each.
    foreach item $wanted {
        lassign $item inst points
        set best ""
        set index 0
        foreach point $points {
            lassign $point x y
            if {[catch {free_site $inst $x $y $obstacles} site]} {
                incr index
                continue
            }
            lassign $site site_x site_y orient
            set offset [expr {abs($site_x + [[$inst getMaster] getWidth] / 2 - $x) + abs($site_y + [[$inst getMaster] getHeight] / 2 - $y)}]
            set cost [expr {$offset + $index * 20 * $::dbu}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $site_x $site_y $orient $offset]
            }
            incr index
        }
        if {$best eq ""} {
            error "eco: no free site near any wanted place of [$inst getName]"
        }
        lassign $best cost site_x site_y orient offset
        $inst setOrient $orient
        $inst setLocation $site_x $site_y
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts [format "eco: %s %s at %.2f %.2f, %.1f um from its wanted place" [$inst getName] [[$inst getMaster] getName] \
            [expr {$site_x / double($::dbu)}] [expr {$site_y / double($::dbu)}] [expr {$offset / double($::dbu)}]]
    }
    check_placement -verbose
}

place_cells $wanted [changed_nets $before]

# incremental routing of the changed nets, with antenna repair until the
# check is clean, and the held wires checked afterwards
proc reroute {touched} {
    set held {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
        lappend held $net
    }
    set shapes {}
    foreach net $held {
        dict set shapes [$net getName] [wire_shapes $net]
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach net $held {
        $net setSpecial
    }
    puts "eco: [dict size $touched] nets routed, [llength $held] held"
    global_route -end_incremental
    repair_antennas $::antenna_diode -iterations $::antenna_iterations -ratio_margin $::antenna_margin
    set drc $::reports/${::output}_drc.rpt
    detailed_route -output_drc $drc -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 1
    for {set round 1} {$round < $::eco_antenna_rounds} {incr round} {
        if {[check_antennas] == 0} break
        repair_antennas $::antenna_diode -iterations $::antenna_iterations -ratio_margin $::antenna_margin
        detailed_route -output_drc $drc -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 1
    }
    set moved_wires {}
    foreach net $held {
        $net clearSpecial
        if {[wire_shapes $net] ne [dict get $shapes [$net getName]]} {
            lappend moved_wires [$net getName]
        }
    }
    if {[llength $moved_wires] > 0} {
        error "eco: the router changed [llength $moved_wires] held nets: [lrange $moved_wires 0 19]"
    }
}

set touched [changed_nets $before]
puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"

# Wire rules of the rerouted clock nets
# At double width the met3 wires cannot keep their spacing past the grid's
# via stacks under each met4 strap, so they step over to met4 and back every
# 27 um, and the extra cuts triple their resistance in the sign-off
# extraction. These nets keep single width on met3, where they run straight,
# and double width and spacing on met4, where they run down the channels.
create_ndr -name clock_met4 -width {met4 *2} -spacing {met3:met4 *2}
set met4_rule [$block findNonDefaultRule clock_met4]
dict for {name net} $touched {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule $met4_rule
    }
}
reroute $touched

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
file copy -force $results/${previous}_scan_chains.txt $results/${output}_scan_chains.txt

# cells added, removed, resized and moved, for the record; fill cells are
# counted apart, since they come back wherever the rows are free
set report [open $reports/${output}_changes.txt w]
foreach text $changes {
    puts $report "# $text"
}
set fill_changes 0
set now {}
lassign $before before_cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set now $name 1
    set fill [string match *__fill_* $master]
    if {![dict exists $before_cells $name]} {
        if {$fill} {
            incr fill_changes
        } else {
            puts $report "added $name $master"
        }
        continue
    }
    lassign [dict get $before_cells $name] location old_master
    if {$fill && ($old_master ne $master || $location ne [$inst getLocation])} {
        incr fill_changes
    } else {
        if {$old_master ne $master} {
            puts $report "resized $name $old_master $master"
        }
        if {$location ne [$inst getLocation]} {
            puts $report "moved $name $location [$inst getLocation]"
        }
    }
}
dict for {name state} $before_cells {
    if {[dict exists $now $name]} continue
    if {[string match *__fill_* [lindex $state 1]]} {
        incr fill_changes
    } else {
        puts $report "removed $name [lindex $state 1]"
    }
}
puts $report "fill cells added, removed or changed $fill_changes"
puts $report "nets routed again [dict size $touched]: [lsort [dict keys $touched]]"
close $report
