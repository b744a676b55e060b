# Clock trees from the controllers at the west pins, then setup repair in
# functional mode; hold follows one mode at a time in flow/hold.tcl

source flow/settings.tcl
set previous 4_place
set corners {slow fast}
source flow/load.tcl
foreach hook [glob -nocomplain $hooks/cts.tcl] {
    source $hook
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# Repair leaves the controllers' cells, the test multiplexer and the clock
# gates alone. Sized down by load, they cost the trees 0.3 ns, and only the
# balancing below sizes gate copies.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]] || [$inst getName] in $clock_roots} {
        $inst setDoNotTouch 1
    }
}

# registers and the read-data capture registers of each SRAM
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
proc capture_registers {macro} {
    set found {}
    set front [lmap iterm [$macro getITerms] {
        expr {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {$inst eq $macro} continue
                if {[dict exists $::registers [$inst getName]]} {
                    dict set found [$inst getName] $inst
                } else {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return [dict values $found]
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set captured_by {}
foreach macro $macros {
    set captures [capture_registers $macro]
    if {[llength $captures] == 0} {
        error "no capture register on [$macro getName] dout1"
    }
    foreach register $captures {
        dict set captured_by [$register getName] [$macro getName]
    }
}

# clock gate copies
# Each gate is copied once for every cluster of its registers and placed at
# the cluster's centre, so that the gate itself is the cluster's leaf driver.
# Copies share the gate's clock, enable and test enable. The registers that
# take one SRAM's read data form clusters of their own.
proc split_sinks {sinks size span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && $width + $height <= $span * $::dbu} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] [split_sinks [lrange $sorted $half end] $size $span]]
}
# An SRAM port's own clock gate drives the macro's clock pin alone. It is
# not copied, and the trees below place it beside the pin.
proc port_gate_pin {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    return ""
}
proc port_gate_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return ""
    }
    set gate [$driver getInst]
    if {![regexp {__sdlclkp_} [[$gate getMaster] getName]] || [port_gate_pin $gate] ne $iterm} {
        return ""
    }
    return $gate
}

set dbu [$block getDbUnitsPerMicron]
set clones 0
foreach gate [$block getInsts] {
    if {![regexp {__sdlclkp_} [[$gate getMaster] getName]]} continue
    if {[port_gate_pin $gate] ne ""} continue
    set output [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set key [expr {[dict exists $captured_by [[$iterm getInst] getName]] ? [dict get $captured_by [[$iterm getInst] getName]] : ""}]
        lassign [$iterm getAvgXY] found x y
        dict lappend groups $key [list $iterm $x $y]
    }
    set clusters {}
    dict for {key sinks} $groups {
        set size [expr {$key eq "" ? $gate_cluster_size : $gate_capture_size}]
        lappend clusters {*}[split_sinks $sinks $size $gate_cluster_span]
    }
    set index 0
    foreach cluster $clusters {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
        if {$index == 0} {
            $gate setLocation $x $y
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
            # The test enable comes from the scan_en tree, which is dont-touch.
            foreach pin {CLK GATE SCE} {
                set net [[$gate findITerm $pin] getNet]
                set kept [$net isDoNotTouch]
                $net setDoNotTouch 0
                [$clone findITerm $pin] connect $net
                $net setDoNotTouch $kept
            }
            set net [odb::dbNet_create $block "[$output getName]_clone$index"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            if {[$gate getGroup] ne "NULL"} {
                [$gate getGroup] addInst $clone
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            $clone setDoNotTouch 1
            incr clones
        }
        incr index
    }
}
puts "clock gate copies: $clones"
detailed_placement
estimate_parasitics -placement

# Designed trees
# Every sink of a domain sits the same number of stages below its root cell:
# a root buffer at the root cell, a trunk repeater where the way to the hub
# is long, hub buffers (left out where the regions are few), a region buffer
# and a leaf driver. Leaf drivers are the gate copies, a clkbuf for each
# cluster of ungated registers and one for each SRAM clk0, so no branch needs
# padding. A macro's clk1 wire and the gates of its capture registers always
# share a region buffer, which keeps the read order below that buffer.
set db [ord::get_db]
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
proc new_buffer {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set cell [$inst getMaster]
    $inst setLocation [expr {round($x - [$cell getWidth] / 2.0)}] [expr {round($y - [$cell getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    # Nets and cells must not share a name, or the parasitics of the net
    # are lost by name in sign-off's reading of the SPEF.
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}
proc drive {buffer iterms} {
    set net [[$buffer findITerm X] getNet]
    foreach iterm $iterms {
        reconnect $iterm $net
    }
}
proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# An item is {pins x y}: pins that must hang on one net, at their centroid.
proc new_item {pins} {
    concat [list $pins] [centroid $pins]
}
proc split_items {items max_count max_span} {
    set count [tcl::mathop::+ {*}[lmap item $items {llength [lindex $item 0]}]]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ($count <= $max_count && $width + $height <= $max_span * $::dbu)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half 0
    set low 0
    foreach item $sorted {
        if {$half > 0 && 2 * $low >= $count} break
        incr low [llength [lindex $item 0]]
        incr half
    }
    if {$half == [llength $sorted]} {
        set half [expr {[llength $sorted] - 1}]
    }
    return [concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
        [split_items [lrange $sorted $half end] $max_count $max_span]]
}
proc group_pins {group} {
    concat {*}[lmap item $group {lindex $item 0}]
}

# Level above a list of items: a buffer at the centroid of each group.
proc buffer_level {items max_count max_span master prefix} {
    set level {}
    set index 0
    foreach group [split_items $items $max_count $max_span] {
        set pins [group_pins $group]
        set buffer [new_buffer $master ${prefix}_$index {*}[centroid $pins]]
        drive $buffer $pins
        lappend level [new_item [list [$buffer findITerm A]]]
        incr index
    }
    return $level
}

# The leaf buffer of a macro pin stands just outside the macro's halo, on
# the side of the pin. Where the port has a clock gate of its own, the gate
# stands there instead and is the leaf. Either way the input pin is returned.
proc macro_leaf {iterm name} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set step [expr {($::macro_halo + 4.0) * $::dbu}]
    set sides [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]]
    set best ""
    foreach {distance location} $sides {
        if {$best eq "" || $distance < $best} {
            set best $distance
            set place $location
        }
    }
    set gate [port_gate_of $iterm]
    if {$gate ne ""} {
        set cell [$gate getMaster]
        lassign $place x y
        $gate setLocation [expr {round($x - [$cell getWidth] / 2.0)}] [expr {round($y - [$cell getHeight] / 2.0)}]
        $gate setPlacementStatus PLACED
        return [$gate findITerm CLK]
    }
    set buffer [new_buffer $::clock_leaf_buffer $name {*}$place]
    drive $buffer [list $iterm]
    return [$buffer findITerm A]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

set order_atoms {}
foreach {root domain} $clock_domains {
    set root_inst [$block findInst $root]
    set root_net [output_net $root_inst]
    set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]

    # leaf drivers
    set drivers {}
    set ungated {}
    set macro_pins {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macro_pins $iterm
        } elseif {[regexp {__sdlclkp_} [$master getName]] && [port_gate_pin $inst] ne ""} {
            lappend macro_pins [port_gate_pin $inst]
        } elseif {[regexp {__sdlclkp_} [$master getName]]} {
            dict set drivers [$iterm getName] $iterm
        } elseif {[dict exists $registers [$inst getName]]} {
            set key [expr {[dict exists $captured_by [$inst getName]] ? [dict get $captured_by [$inst getName]] : ""}]
            lassign [$iterm getAvgXY] found x y
            dict lappend ungated $key [list $iterm $x $y]
        } else {
            error "$domain clock reaches [$iterm getName] ([$master getName]), neither gate, register nor macro"
        }
    }
    set index 0
    dict for {key sinks} $ungated {
        foreach cluster [split_sinks $sinks $clock_leaf_size $clock_leaf_span] {
            set pins [lmap sink $cluster {lindex $sink 0}]
            set buffer [new_buffer $clock_leaf_buffer clock_leaf_${domain}_$index {*}[centroid $pins]]
            drive $buffer $pins
            dict set drivers [$buffer getName]/A [$buffer findITerm A]
            incr index
        }
    }
    set clk1_pins {}
    foreach iterm $macro_pins {
        if {[[$iterm getMTerm] getName] eq "clk1"} {
            dict set clk1_pins [[$iterm getInst] getName] $iterm
            continue
        }
        set name [string map {. _ \\ {} [ {} ] {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
        set input [macro_leaf $iterm clock_leaf_$name]
        dict set drivers [$input getName] $input
    }

    # A macro's clk1 wire and the drivers of its capture registers form one
    # item, so that no split parts them.
    set items {}
    set read_items {}
    dict for {macro clock_pin} $clk1_pins {
        set read_pin $clock_pin
        if {[port_gate_of $clock_pin] ne ""} {
            set read_pin [macro_leaf $clock_pin {}]
        }
        set pins [list $read_pin]
        foreach key [dict keys $drivers] {
            set driver_inst [[dict get $drivers $key] getInst]
            foreach sink [[output_net $driver_inst] getITerms] {
                if {![$sink isOutputSignal] && [dict exists $captured_by [[$sink getInst] getName]] && \
                        [dict get $captured_by [[$sink getInst] getName]] eq $macro} {
                    lappend pins [dict get $drivers $key]
                    dict unset drivers $key
                    break
                }
            }
        }
        if {[llength $pins] == 1} {
            error "no capture register driver of $macro on $domain"
        }
        # The wire to clk1 hangs on a clkbuf_16 of its own at the capture
        # drivers, not on the region buffer that clocks them.
        set name [string map {. _ \\ {} [ {} ] {}} $macro]
        set wire [new_buffer $order_wire_buffer clock_read_$name {*}[centroid [lrange $pins 1 end]]]
        drive $wire [list [lindex $pins 0]]
        lset pins 0 [$wire findITerm A]
        lappend read_items [new_item $pins]
        lappend order_atoms [list $macro $wire]
    }
    foreach iterm [dict values $drivers] {
        lappend items [new_item [list $iterm]]
    }
    set leaf_count [llength [concat {*}[lmap item $items {lindex $item 0}]]]

    # regions
    lappend items {*}$read_items
    set regions [buffer_level $items $clock_region_fanout $clock_region_span $clock_trunk_buffer clock_region_$domain]

    # A read buffer that feeds a port gate stands next to the pin of its
    # region net nearest to the gate, so that the region net reaches it
    # without a branch of its own and the read wire takes the short way.
    dict for {macro clock_pin} $clk1_pins {
        set gate [port_gate_of $clock_pin]
        if {$gate eq ""} continue
        set wire [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
        lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
        set best ""
        foreach iterm [[[$wire findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getInst] eq $wire} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
        if {$best ne ""} {
            set cell [$wire getMaster]
            $wire setLocation [expr {round([lindex $best 1] - [$cell getWidth] / 2.0)}] [expr {round([lindex $best 2] - [$cell getHeight] / 2.0)}]
        }
    }

    # Hub buffers stand together at the centroid of the regions, and each
    # drives a group of regions. One trunk from the root cell reaches them.
    set region_pins [concat {*}[lmap item $regions {lindex $item 0}]]
    lassign [centroid $region_pins] hub_x hub_y
    set hubs {}
    set far_hubs {}
    if {[llength $regions] <= $clock_direct_regions} {
        # Few regions: their buffers stand at the hub and the trunk drives
        # them, one stage less.
        foreach pin $region_pins {
            set inst [$pin getInst]
            set cell [$inst getMaster]
            lassign [$inst getLocation] own_x own_y
            $inst setLocation [expr {round($hub_x - [$cell getWidth] / 2.0)}] [expr {round($hub_y - [$cell getHeight] / 2.0)}]
            lappend hubs $pin
            # A grade with a region reach keeps a region whose loads lie
            # further than that from the hub half way to them, on a trunk
            # buffer of its own, since one buffer at the hub drives that wire
            # with too slow an edge and a repeater behind it costs a stage.
            if {[info exists clock_region_reach] &&
                abs($own_x - $hub_x) + abs($own_y - $hub_y) > $clock_region_reach * $dbu} {
                $inst setLocation [expr {round(($own_x + $hub_x - [$cell getWidth] / 2.0) / 2.0)}] \
                    [expr {round(($own_y + $hub_y - [$cell getHeight] / 2.0) / 2.0)}]
                set hubs [lrange $hubs 0 end-1]
                lappend far_hubs $pin
            }
        }
    } else {
        # Far regions stand half way out on a hub buffer of their own here
        # too. A grade may name regions that keep a shared hub buffer, as
        # release 2.0's smp tree was built.
        set near {}
        set far {}
        foreach item $regions {
            set inst [[lindex $item 0 0] getInst]
            lassign [$inst getLocation] own_x own_y
            set distance [expr {abs($own_x - $hub_x) + abs($own_y - $hub_y)}]
            if {![info exists clock_region_reach] || $distance <= $clock_region_reach * $dbu} {
                lappend near $item
            } elseif {[info exists clock_region_reach_kept] && [$inst getName] in $clock_region_reach_kept} {
                lappend near $item
                puts [format "%s region %s: %.0f um from the hub, beyond the reach, kept on a shared hub buffer" \
                    $domain [$inst getName] [expr {$distance / $dbu}]]
            } else {
                lappend far $item
            }
        }
        set index 0
        if {[llength $near]} {
            set hub_count [expr {int(ceil([llength $near] / double($clock_hub_fanout)))}]
            set per_hub [expr {int(ceil([llength $near] / double($hub_count)))}]
            foreach group [split_items $near $per_hub 1e9] {
                set buffer [new_buffer $clock_trunk_buffer clock_hub_${domain}_$index $hub_x $hub_y]
                drive $buffer [group_pins $group]
                lappend hubs [$buffer findITerm A]
                incr index
            }
        }
        foreach item $far {
            set pin [lindex $item 0 0]
            set inst [$pin getInst]
            set cell [$inst getMaster]
            lassign [$inst getLocation] own_x own_y
            $inst setLocation [expr {round(($own_x + $hub_x - [$cell getWidth] / 2.0) / 2.0)}] \
                [expr {round(($own_y + $hub_y - [$cell getHeight] / 2.0) / 2.0)}]
            set buffer [new_buffer $clock_trunk_buffer clock_hub_${domain}_$index $hub_x $hub_y]
            drive $buffer [list $pin]
            lappend hubs [$buffer findITerm A]
            puts [format "%s region %s: %.0f um from the hub, placed half way on its own hub buffer" \
                $domain [$inst getName] [expr {(abs($own_x - $hub_x) + abs($own_y - $hub_y)) / $dbu}]]
            incr index
        }
    }

    # trunk: a root buffer at the root cell and a repeater for every reach of
    # the way to the hub beyond the first, along the path east or west first,
    # then north or south
    lassign [[lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getAvgXY] found root_x root_y
    set run_x [expr {abs($hub_x - $root_x)}]
    set length [expr {$run_x + abs($hub_y - $root_y)}]
    # The last repeater stands a tail's length before the hub, since its load
    # there is heavy, and the root and any others share the rest evenly. With
    # one repeater the root's own wire can run past the reach.
    set repeaters [expr {max(0, int(ceil($length / $dbu / $clock_trunk_reach)) - 1)}]
    set tail [expr {min($clock_trunk_tail * $dbu, $length / ($repeaters + 1.0))}]
    # The stage that reaches the hub is split into buffers side by side, each
    # with at most the trunk fanout of the hub's loads.
    set next {}
    for {set first 0} {$first < [llength $hubs]} {incr first $clock_trunk_fanout} {
        lappend next [lrange $hubs $first [expr {$first + $clock_trunk_fanout - 1}]]
    }
    foreach pin $far_hubs {
        lappend next [list $pin]
    }
    for {set stage $repeaters} {$stage >= 0} {incr stage -1} {
        if {$stage == 0} {
            set stage_x $root_x
            set stage_y $root_y
            set name clock_root_$domain
        } else {
            set along [expr {($length - $tail) * $stage / double($repeaters)}]
            if {$along <= $run_x} {
                set stage_x [expr {$root_x + ($hub_x >= $root_x ? $along : -$along)}]
                set stage_y $root_y
            } else {
                set stage_x $hub_x
                set stage_y [expr {$root_y + ($hub_y >= $root_y ? 1 : -1) * ($along - $run_x)}]
            }
            set name clock_trunk_${domain}_$stage
        }
        set inputs {}
        set index 0
        foreach loads $next {
            set buffer [new_buffer $clock_trunk_buffer [expr {[llength $next] > 1 ? "${name}_$index" : $name}] $stage_x $stage_y]
            drive $buffer $loads
            lappend inputs [$buffer findITerm A]
            incr index
        }
        set next [list $inputs]
    }
    foreach pin [lindex $next 0] {
        reconnect $pin $root_net
    }
    puts [format "%s tree: %d leaf drivers, %d regions, %d hub buffers at (%.0f, %.0f), trunk %.0f um with %d repeaters" \
        $domain $leaf_count [llength $regions] [llength $hubs] [expr {$hub_x / $dbu}] [expr {$hub_y / $dbu}] [expr {$length / $dbu}] $repeaters]
}

# Clock ports
# Each clock port drives a buffer of its own, as sign-off asks of every port.
# On smp_clk and dec_clk that buffer clocks the controller's sequencer flops
# apart from the domain, and the fast clock gate takes its clock from the
# pin, because a buffer ahead of it would delay the whole domain.
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads {}
    set fast 0
    foreach iterm [$net getITerms] {
        if {[regexp {u_fast_gate$} [[$iterm getInst] getName]]} {
            incr fast
            continue
        }
        lappend loads $iterm
    }
    if {$port in {smp_clk dec_clk} && $fast != 1} {
        error "$port reaches $fast fast clock gates, not one"
    }
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [new_buffer $clock_port_buffer clock_port_$port $x $y]
    drive $buffer $loads
    reconnect [$buffer findITerm A] $net
}
detailed_placement
check_placement -verbose

# trunk nets, driven by the root cells or a clkbuf_16, at double width and
# spacing on met3 and met4
create_ndr -name $clock_ndr -width {met3:met4 *2} -spacing {met3:met4 *2}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *clkbuf_16 [[$inst getMaster] getName]] || [$inst getName] in $clock_roots} {
            assign_ndr -ndr $clock_ndr -net [$net getName]
            incr trunks
        }
    }
}
puts "clock trunk nets with $clock_ndr: $trunks"
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

proc registers_below {inst} {
    set pins {}
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} continue
        if {[regexp {__(clkbuf|sdlclkp|clkdlybuf)} [$master getName]]} {
            lappend pins {*}[registers_below $load]
        } else {
            lappend pins [get_pins [$iterm getName]]
        }
    }
    return $pins
}
proc reaches_macro {inst} {
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] ||
            ([regexp {__(clkbuf|sdlclkp|clkdlybuf)} [$master getName]] && [reaches_macro [$iterm getInst]])} {
            return 1
        }
    }
    return 0
}
proc latest {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
    }
    return $worst
}
proc worst_slew {inst} {
    set worst 0.0
    foreach iterm [[output_net $inst] getITerms] {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
    return $worst
}

# The constraints are read again with the tree built, so that clocks
# propagate.
set ::clock_tree_built 1
read_sdc $func_sdc

# Balance
# Branches that come early are slowed by smaller buffers, never by more
# stages: from the roots down, each buffer whose registers all arrive more
# than the tolerance before the domain's latest register is sized down while
# they stay before it and its slew stays within the limit.
estimate_parasitics -placement
foreach {root domain} $clock_domains {
    set target [latest [registers_below [$block findInst $root]]]
    set resized 0
    foreach level {hub region leaf gate} {
        foreach inst [$block getInsts] {
            if {$level eq "gate"} {
                if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
                set feed [[[$inst findITerm CLK] getNet] getFirstOutput]
                if {$feed eq "NULL" || ![string match clock_*_${domain}_* [[$feed getInst] getName]]} continue
            } elseif {![string match clock_${level}_${domain}_* [$inst getName]]} continue
            set pins [registers_below $inst]
            if {[llength $pins] == 0 || $target - [latest $pins] < $clock_balance_tolerance} continue
            # A grade may keep every branch that leads to an SRAM clock pin
            # at full strength, since the read order puts clk1 after the
            # registers of its branch, so that slowing the branch by its
            # registers alone makes clk1 the domain's latest sink.
            if {[info exists clock_balance_keeps_macros] && $clock_balance_keeps_macros && [reaches_macro $inst]} continue
            set cells [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? $clock_balance_gates : $clock_balance_cells}]
            set index [lsearch -exact $cells [[$inst getMaster] getName]]
            foreach smaller [lrange $cells [expr {$index + 1}] end] {
                set kept [[$inst getMaster] getName]
                $inst setDoNotTouch 0
                replace_cell [$inst getName] $smaller
                $inst setDoNotTouch 1
                set slew_limit [expr {$level in {leaf gate} ? $clock_leaf_slew : $clock_balance_slew}]
                if {[latest $pins] > $target - 0.5 * $clock_balance_tolerance || [worst_slew $inst] > $slew_limit} {
                    $inst setDoNotTouch 0
                    replace_cell [$inst getName] $kept
                    $inst setDoNotTouch 1
                    break
                }
                incr resized
            }
        }
    }
    puts [format "%s balance: latest register %.3f ns, %d steps down" $domain $target $resized]
}

# SRAM read-capture order
# Port 1 read data changes right after the macro's rising edge, so every
# register that takes it must be clocked no later than the macro. Below the
# region buffer that both share, the clk1 wire gets a slower driver or more
# stages until it is slower than the capture registers' own branch by the
# ratio and margin, late against late at the slow corner and early against
# early at the fast one.
proc register_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK CLK_N GATE}} {
            return $iterm
        }
    }
    return ""
}
estimate_parasitics -placement
foreach atom $order_atoms {
    lassign $atom macro_name wire
    set macro [$block findInst $macro_name]
    set region_net [[$wire findITerm A] getNet]
    set source [get_pins [[$region_net getFirstOutput] getName]]
    set clock_pin [get_pins [$macro getName]/clk1]
    # Stages go ahead of the port's clock gate, which stays the last cell.
    set stage_pin $clock_pin
    set port_gate [port_gate_of [$macro findITerm clk1]]
    if {$port_gate ne ""} {
        set stage_pin [get_pins [[$port_gate findITerm CLK] getName]]
        $port_gate setDoNotTouch 0
    }
    set capture_pins [lmap register [capture_registers $macro] {get_pins [[register_clock $register] getName]}]
    set name [string map {. _ \\ {} [ {} ] {}} $macro_name]
    set added 0
    for {set stages 1} {$stages <= 8} {incr stages} {
        estimate_parasitics -placement
        set missing 0.0
        set report {}
        foreach side {max min} {
            set start [get_property $source arrival_${side}_rise]
            set branch 0.0
            foreach pin $capture_pins {
                set branch [expr {max($branch, [get_property $pin arrival_${side}_rise] - $start)}]
            }
            set delayed [expr {[get_property $clock_pin arrival_${side}_rise] - $start}]
            set missing [expr {max($missing, $order_ratio * $branch + $order_margin - $delayed)}]
            lappend report [format "%s %.3f/%.3f" $side $delayed $branch]
        }
        puts "  $macro_name stage $stages: clk1/capture below the region buffer [join $report {, }]"
        if {$missing <= 0.0} break
        # Slower wire drivers come first, where their slew allows.
        set wire_master [[$wire getMaster] getName]
        set index [lsearch -exact $clock_balance_cells $wire_master]
        if {$index >= 0 && $index + 1 < [llength $clock_balance_cells] && ![info exists wire_done($macro_name)]} {
            $wire setDoNotTouch 0
            replace_cell [$wire getName] [lindex $clock_balance_cells [expr {$index + 1}]]
            $wire setDoNotTouch 1
            if {[worst_slew $wire] <= $clock_balance_slew} {
                incr stages -1
                continue
            }
            $wire setDoNotTouch 0
            replace_cell [$wire getName] $wire_master
            $wire setDoNotTouch 1
            set wire_done($macro_name) 1
        }
        # The first stage stands beside the wire driver and takes over the
        # wire, so the driver's own delay shrinks and the pair adds less than
        # a stage at the pin would. Later stages stand at the pin.
        if {$stages == 1} {
            lassign [$wire getLocation] wire_x wire_y
            set beside [list [expr {$wire_x / double($dbu)}] [expr {$wire_y / double($dbu)}]]
            set extra [insert_buffer -load_pins $stage_pin -buffer_cell $order_wire_buffer -location $beside \
                -buffer_name clock_order_$name -net_name clock_order_$name]
        } else {
            set stage_cell [expr {$missing > $order_long_delay ? $order_long_buffer : $order_buffer}]
            set extra [insert_buffer -load_pins $stage_pin -buffer_cell $stage_cell -buffer_name clock_order_$name -net_name clock_order_$name]
        }
        [$block findInst [get_full_name $extra]] setDoNotTouch 1
        incr added
    }
    if {$port_gate ne ""} {
        $port_gate setDoNotTouch 1
    }
    if {$missing > 0.0} {
        error "$macro_name clk1 still short of its capture registers by [format %.3f $missing] ns"
    }
    puts [format "%s clk1: wire driver %s and %d more stages below %s, %d capture registers" $macro_name \
        [[$wire getMaster] getName] $added [get_full_name $source] [llength $capture_pins]]
}

# Port budgets follow the tree, so the constraints are read again with the
# tree built.
set ::clock_tree_built 1
read_sdc $func_sdc

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency > $reports/5_cts_latency.txt
report_clock_skew > $reports/5_cts_skew.txt
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_cts_setup.txt

write_db $results/5_cts.odb
write_def $results/5_cts.def
