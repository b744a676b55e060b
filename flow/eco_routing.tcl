# Procedures of the ECO stages on a routed database: snapshots, cell
# placement among held wires, and incremental routing of the changed nets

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
    set kept_target [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $kept_target
    if {$old ne "NULL"} {
        $old setDoNotTouch $kept_net
    }
    $inst setDoNotTouch $kept_inst
}


set changes {}
proc note {text} {
    lappend ::changes $text
    puts "eco: $text"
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
        # A cell of a placement region stays inside the region's boxes.
        if {[info exists ::site_limits] && [dict exists $::site_limits $inst]} {
            set inside {}
            foreach limit [dict get $::site_limits $inst] {
                lassign $limit lx0 ly0 lx1 ly1
                if {$row_y < $ly0 || $row_y + $height > $ly1} continue
                foreach stretch $stretches {
                    lassign $stretch x0 x1
                    if {min($x1, $lx1) > max($x0, $lx0)} {
                        lappend inside [list [expr {max($x0, $lx0)}] [expr {min($x1, $lx1)}]]
                    }
                }
            }
            set stretches $inside
        }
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
        set halo [expr {[[$other getMaster] isBlock] ? int($::macro_halo * $::dbu) : 0}]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        foreach window $near {
            lassign $window wx0 wy0 wx1 wy1
            if {$x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1} {
                lappend obstacles [list $x0 $y0 $x1 $y1]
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


# cells added, removed, resized and moved, for the record; fill cells are
# counted apart, since they come back wherever the rows are free
proc write_changes {path before touched} {
    set report [open $path w]
    foreach text $::changes {
        puts $report "# $text"
    }
    set fill_changes 0
    set now {}
    lassign $before before_cells
    foreach inst [$::block getInsts] {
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
}

# markers of the router's own check on the whole database; a clean run
# writes an empty report
proc routing_markers {path} {
    file delete $path
    drt::check_drc -output_file $path
    if {![file exists $path]} {
        error "eco: the routing check wrote no report $path"
    }
    set markers 0
    set report [open $path]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $report
    return $markers
}
