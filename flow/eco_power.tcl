# Power ECO on the routed database: a clock gate in place of the last clock
# buffer before each SRAM clock pin, enabled by the port's chip select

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

# SRAM port clock gates
# The last buffer before each SRAM clock pin drives that pin alone. A gate
# takes its place in the branch, so the stage count stays, but it stands next
# to the pin: a sdlclkp_4 drives about like a clkbuf_4, and the wire in front
# of it is driven by the stronger buffer before. The gates and their enable
# inverters are named after the patched RTL's instances.
set gate_master sky130_fd_sc_hd__sdlclkp_4
set enable_master sky130_fd_sc_hd__inv_2
set added {}
set removed {}
set wanted {}
set test_pins {}

# scan_en nets: the port's net and every net behind buffers and pairs of
# inverters on it. The scan flops near the macros are few, so a gate's test
# enable may need a long wire, and only the strong drivers take one.
set scan_drive 8
set scan_nets {}
set pending [list [$block findNet scan_en] 0]
set seen {}
while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    set strength [expr {$driver eq "" ? 0 : [lindex [split [[[$driver getInst] getMaster] getName] _] end]}]
    if {!$inverted && $strength >= $scan_drive} {
        dict set scan_nets [$net getName] $net
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {__(clk)?(inv|bufinv)_} $master]} {
            set flip 1
        } elseif {[regexp {__(clk)?buf_} $master]} {
            set flip 0
        } else {
            continue
        }
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend pending [$out getNet] [expr {$inverted ^ $flip}]
            }
        }
    }
}
puts "eco: [dict size $scan_nets] scan_en nets"

proc nearest_scan_net {x y} {
    set best ""
    dict for {name net} $::scan_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [pin_xy $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
    }
    return [lindex $best 1]
}

proc new_cell {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lappend ::added $inst
    return $inst
}

foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$macro getMaster] getName] ne $sram} continue
    set path [string range [$macro getName] 0 end-[string length .u_macro]]
    foreach port {0 1} {
        set pin [$macro findITerm clk$port]
        set pin_net [$pin getNet]
        set buffer [[driver_of $pin_net] getInst]
        set extra [lmap iterm [$pin_net getITerms] {
            expr {[$iterm isInputSignal] && $iterm ne $pin ? $iterm : [continue]}
        }]
        foreach iterm $extra {
            if {![string match antload* [[$iterm getInst] getName]]} {
                error "eco: [$buffer getName] drives [[$iterm getInst] getName] besides [$macro getName]/clk$port"
            }
        }
        set source_net [[$buffer findITerm A] getNet]
        set buffer_name [$buffer getName]
        set buffer_master [[$buffer getMaster] getName]

        # the buffer goes, and the gate takes its nets
        $buffer setDoNotTouch 0
        foreach iterm [$buffer getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                set kept [$net isDoNotTouch]
                $net setDoNotTouch 0
                $iterm disconnect
                $net setDoNotTouch $kept
            }
        }
        odb::dbInst_destroy $buffer
        lappend removed $buffer_name

        set gate [new_cell $gate_master $path.u_p${port}_gate.u_cell]
        reconnect [$gate findITerm CLK] $source_net
        reconnect [$gate findITerm GCLK] $pin_net

        # Antenna load cells add gate area to the old wires, which are routed
        # again here with antenna repair of their own, and on the source net
        # they would only slow the branch.
        foreach net [list $pin_net $source_net] {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![string match antload* [$load getName]]} continue
                set load_name [$load getName]
                $load setDoNotTouch 0
                foreach load_iterm [$load getITerms] {
                    if {[$load_iterm getNet] ne "NULL" && ![[$load_iterm getNet] isSpecial]} {
                        set kept [[$load_iterm getNet] isDoNotTouch]
                        [$load_iterm getNet] setDoNotTouch 0
                        set load_net [$load_iterm getNet]
                        $load_iterm disconnect
                        $load_net setDoNotTouch $kept
                    }
                }
                odb::dbInst_destroy $load
                lappend removed $load_name
                note "removed antenna load $load_name from [$net getName]"
            }
        }

        # enable: the chip select, inverted next to the gate
        set select [[$macro findITerm csb$port] getNet]
        set inverter [new_cell $enable_master $path.u_p${port}_gate.select_inv]
        set enable [odb::dbNet_create $block $path.u_p${port}_gate.select]
        reconnect [$inverter findITerm A] $select
        reconnect [$inverter findITerm Y] $enable
        reconnect [$gate findITerm GATE] $enable

        lassign [pin_xy $pin] pin_x pin_y
        lappend test_pins [list $gate $pin_x $pin_y]

        lappend wanted [list $gate [list [list $pin_x $pin_y]]]
        lappend wanted [list $inverter [list [list $pin_x $pin_y]]]
        note [format "replaced %s (%s) before %s/clk%d by %s, enable from %s" \
            $buffer_name $buffer_master [string map {\\ {}} [$macro getName]] $port [string map {\\ {}} [$gate getName]] [$select getName]]
    }
}

# test enables
# Gates within reach of each other share a scan_en buffer placed among them,
# whose input joins the nearest strong scan_en net. The wire to a lone gate
# then hangs on a buffer of its own rather than on a net of scan flops.
set scan_reach [expr {800 * $dbu}]
set scan_buffer_master sky130_fd_sc_hd__buf_8
set groups {}
foreach item [lsort -real -index 1 [lsort -real -index 2 $test_pins]] {
    lassign $item gate x y
    set index 0
    set found -1
    foreach group $groups {
        lassign [lindex $group 0] - gx gy
        if {abs($gx - $x) + abs($gy - $y) <= $scan_reach} {
            set found $index
            break
        }
        incr index
    }
    if {$found < 0} {
        lappend groups [list $item]
    } else {
        lset groups $found [concat [lindex $groups $found] [list $item]]
    }
}
set index 0
foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach item $group {
        lassign $item - x y
        incr sum_x [expr {round($x)}]
        incr sum_y [expr {round($y)}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set source [nearest_scan_net $x $y]
    set buffer [new_cell $scan_buffer_master eco_power_scan_en_$index]
    set net [odb::dbNet_create $block eco_power_scan_en_${index}_net]
    reconnect [$buffer findITerm A] $source
    reconnect [$buffer findITerm X] $net
    set names {}
    foreach item $group {
        set gate [lindex $item 0]
        reconnect [$gate findITerm SCE] $net
        lappend names [string map {\\ {}} [$gate getName]]
    }
    lappend wanted [list $buffer [list [list $x $y]]]
    note [format "added %s (%s) at %.0f %.0f um from %s, test enable of %s" [$buffer getName] $scan_buffer_master \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$source getName] [join $names ", "]]
    incr index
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

# Rerouted clock nets keep the rule of release 1.3's rerouted clock nets:
# single width on met3, double width and spacing on met4.
set met4_rule [$block findNonDefaultRule clock_met4]
if {$met4_rule eq "NULL"} {
    error "eco: the database has no clock_met4 rule"
}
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
