# The placed design against the floorplan and scan targets: outline and
# utilization, keep-outs, pin sides and order, macro rows and orientation,
# scan chains and routing layers

source flow/settings.tcl
set previous $::env(CHECKPOINT)
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

read_db $results/$previous.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline: 2:1, long edge north
if {abs($core_width / $core_height - 1.0 / $aspect) > 0.02} {
    fail [format "core is %.1f x %.1f um, not %.0f:1" $core_width $core_height [expr {1.0 / $aspect}]]
}

# utilization of cells and macros, taps and fill aside
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
    } elseif {![$master isFiller] && [$master getName] ne $tap_cell} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed [expr {$cell_area / ($core_width * $core_height)}]
if {$placed < $utilization - 0.02 || $placed > $utilization + 0.12} {
    fail [format "utilization %.3f is outside %.2f to %.2f" $placed [expr {$utilization - 0.02}] [expr {$utilization + 0.12}]]
}

# macro rows: R0, fixed, neighbours and rows apart as planned, upper row of the
# slot buffer and one metric buffer macro, lower row of the other three
set rows {}
foreach inst $macros {
    if {[$inst getOrient] ne "R0"} {
        fail "[$inst getName] faces [$inst getOrient], not R0"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "[$inst getName] is not fixed"
    }
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set bottoms [lsort -integer -decreasing [dict keys $rows]]
if {[llength $bottoms] != 2} {
    fail "macros stand in [llength $bottoms] rows, not 2"
} else {
    set upper [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows [lindex $bottoms 0]]]
    set lower [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows [lindex $bottoms 1]]]
    set upper_names [lmap inst $upper {$inst getName}]
    set lower_names [lmap inst $lower {$inst getName}]
    if {[llength $upper] != 4 || ![string match u_slot_buffer.* [lindex $upper_names 0]] ||
        ![string match u_slot_buffer.* [lindex $upper_names 2]] || ![string match u_metric_buffer.* [lindex $upper_names 3]]} {
        fail "upper row is $upper_names"
    }
    if {[llength $lower] != 3 || [llength [lsearch -all -inline $lower_names u_metric_buffer.*]] != 3} {
        fail "lower row is $lower_names"
    }
    foreach row [list $upper $lower] {
        for {set i 1} {$i < [llength $row]} {incr i} {
            set gap [um [expr {[[[lindex $row $i] getBBox] xMin] - [[[lindex $row [expr {$i - 1}]] getBBox] xMax]}]]
            if {abs($gap - $macro_gap) > 1.0} {
                fail [format "%s is %.1f um from its west neighbour" [[lindex $row $i] getName] $gap]
            }
        }
    }
    set row_gap [um [expr {[[[lindex $upper 0] getBBox] yMin] - [[[lindex $lower 0] getBBox] yMax]}]]
    if {abs($row_gap - $macro_row_gap) > 10.0} {
        fail [format "macro rows are %.1f um apart" $row_gap]
    }
    if {[um [[[lindex $lower end] getBBox] xMax]] < [um [[[lindex $upper end] getBBox] xMax]] - 1.0} {
        fail "lower row does not end under the east end of the upper row"
    }
    set floor [um [expr {[[[lindex $lower 0] getBBox] yMin] - [$core yMin]}]]
    if {$floor < $macro_floor - 1.0 || $floor > $macro_floor + $macro_top_grid} {
        fail [format "lower row stands %.1f um above the core edge" $floor]
    }
}

# keep-outs: no cell within a macro's halo, and a placement blockage over each channel
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        if {[$box xMax] > [[$macro getBBox] xMin] - $halo && [$box xMin] < [[$macro getBBox] xMax] + $halo &&
            [$box yMax] > [[$macro getBBox] yMin] - $halo && [$box yMin] < [[$macro getBBox] yMax] + $halo} {
            fail "[$inst getName] lies within the halo of [$macro getName]"
        }
    }
}
set channels [expr {[llength $macros] - [llength $bottoms]}]
if {[llength [$block getBlockages]] < $channels} {
    fail "[llength [$block getBlockages]] placement blockages for $channels macro channels"
}

# pins: edge, layer and order as the committed file gives them
set handle [open $pin_order]
set groups {}
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
    lappend groups $line
}
close $handle
foreach line $groups {
    set edge [lindex $line 0]
    set last ""
    foreach word [lrange $line 2 end] {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first end]} {
            set ports {}
            for {set i $first} {$i <= $end} {incr i} {
                lappend ports "$base\[$i\]"
            }
        } else {
            set ports [list $word]
        }
        foreach port $ports {
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
                fail "pin $port is missing"
                continue
            }
            set bpin [lindex [$bterm getBPins] 0]
            set box [lindex [$bpin getBoxes] 0]
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$edge eq "north"} {
                set ok [expr {[$box yMax] == [$die yMax] && $layer eq $pin_layer_north}]
                set along $x
                set later [expr {$last eq "" || $along > $last}]
            } else {
                set ok [expr {[$box xMin] == [$die xMin] && $layer eq $pin_layer_west}]
                set along $y
                set later [expr {$last eq "" || $along < $last}]
            }
            if {!$ok} {
                fail "pin $port is not on the $edge edge on its layer ($layer)"
            }
            if {!$later} {
                fail "pin $port is out of order on the $edge edge"
            }
            set last $along
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        fail "port [$bterm getName] has no pin"
    }
}

# scan chains from the written definitions, against the netlist, through
# the buffers that repair may have put on the way
proc source_of {net} {
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? "port:[[lindex $ports 0] getName]" : "none"}]
        }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "none"
}

set handle [open $scan_definitions]
set chains {}
set current ""
foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[lindex $line 0] eq "chain"} {
        set current [lindex $line 1]
        dict set chains $current [dict create domain [lindex $line 2] in [lindex $line 3] out [lindex $line 4] length [lindex $line 5] flops {}]
    } else {
        dict with chains $current {
            lappend flops [string trim $line]
        }
    }
}
close $handle
set wanted [tcl::mathop::+ {*}[dict values $scan_chains]]
if {[dict size $chains] != $wanted} {
    fail "[dict size $chains] scan chains, not $wanted"
}
set by_domain {}
set chained {}
dict for {index chain} $chains {
    set flops [dict get $chain flops]
    set domain [dict get $chain domain]
    dict incr by_domain $domain
    if {[llength $flops] > $scan_max_length || [llength $flops] != [dict get $chain length]} {
        fail "chain $index has [llength $flops] flops"
    }
    set expected "port:[dict get $chain in]"
    foreach name $flops {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "chain $index names $name, which is not in the design"
            break
        }
        if {[source_of [[$inst findITerm SCD] getNet]] ne $expected} {
            fail "chain $index breaks at $name"
            break
        }
        set expected "$name/Q"
        dict set chained $name $index
    }
    if {[string match *stage_1* [lindex $flops end]]} {
        fail "chain $index ends on the synchronizer stage [lindex $flops end]"
    }
    set gate [lindex [split [source_of [[$block findBTerm [dict get $chain out]] getNet]] /] 0]
    set gate [$block findInst $gate]
    if {$gate eq "NULL" || ![string match *and2_* [[$gate getMaster] getName]] ||
        [lsort [lmap pin {A B} {source_of [[$gate findITerm $pin] getNet]}]] ne [lsort [list $expected port:scan_en]]} {
        fail "[dict get $chain out] is not the AND of scan_en and the end of chain $index"
    }
    if {$domain eq "hclk"} {
        foreach name [lrange $flops 0 3] {
            if {![string match $scan_head_hclk $name]} {
                fail "hclk chain does not begin with the burst count flops ($name)"
            }
        }
    }
}
dict for {domain count} $scan_chains {
    if {![dict exists $by_domain $domain] || [dict get $by_domain $domain] != $count} {
        fail "domain $domain has [expr {[dict exists $by_domain $domain] ? [dict get $by_domain $domain] : 0}] chains, not $count"
    }
}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        fail "scan flop [$inst getName] is on no chain"
    }
}

# routing layers: signals on met1 to met4 only
if {$min_layer ne "met1" || $max_layer ne "met4"} {
    fail "the flow routes signals on $min_layer to $max_layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 4} {
                fail "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
            }
        }
    }
}

if {[llength $failures]} {
    puts "check_plan on $previous: [llength $failures] failures"
    exit 1
}
puts [format "check_plan on %s: passed (core %.1f x %.1f um, utilization %.3f, %d chains)" $previous $core_width $core_height $placed [dict size $chains]]
