# Routed wire of the clock nets and of the longest signal nets, per layer

set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "build/pnr/8_eco.odb"}]
set table [expr {[info exists ::env(NETS_TABLE)] ? $::env(NETS_TABLE) : "build/extraction/nets.txt"}]
set per_layer [expr {[info exists ::env(SIGNAL_SAMPLE)] ? $::env(SIGNAL_SAMPLE) : 8}]
set routing_layers {li1 met1 met2 met3 met4 met5}
set cut_layers {mcon via via2 via3 via4}

if {![file exists $checkpoint]} {
    puts "extraction nets: FAIL, no checkpoint $checkpoint"
    exit 1
}
read_db $checkpoint
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# cuts of each via, by cut layer
set via_cuts {}
proc cuts_of {via} {
    if {[dict exists $::via_cuts $via]} {
        return [dict get $::via_cuts $via]
    }
    set cuts {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            dict incr cuts [$layer getName]
        }
    }
    dict set ::via_cuts $via $cuts
    return $cuts
}

# Length per layer, the part of it wider than the layer's own width, cuts
# per cut layer and their series count (the sum over vias of one over the
# via's cuts, since the cuts of one via stand in parallel), from the net's
# dbWire. A rule op gives the width of
# the path that it follows; a new path starts at the default width.
proc wire_figures {net} {
    set length {}
    set wide {}
    set cuts {}
    set series {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    set width 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous ""
            set width [[$decoder getLayer] getWidth]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne ""} {
                set layer [$decoder getLayer]
                set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                dict incr length [$layer getName] $step
                if {$width > [$layer getWidth]} {
                    dict incr wide [$layer getName] $step
                }
            }
            set previous $point
        } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            dict for {layer count} [cuts_of $via] {
                dict incr cuts $layer $count
                dict set series $layer [expr {([dict exists $series $layer] ? [dict get $series $layer] : 0.0) + 1.0 / $count}]
            }
        }
    }
    return [list $length $wide $cuts $series]
}

# A clock net is named clock_*, has USE CLOCK, or is driven by a clock
# gate. Repair puts clock buffers on data nets too, so a clock buffer alone
# does not make a clock net.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc is_clock {net} {
    if {[string match clock_* [$net getName]] || [$net getSigType] eq "CLOCK"} {
        return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 0
    }
    regexp {__s?dlclkp} [[[$driver getInst] getMaster] getName]
}

proc total {figures} {
    set sum 0
    dict for {key value} $figures {
        incr sum $value
    }
    return $sum
}

# every routed signal net, measured once
set measured {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set figures [wire_figures $net]
    if {$figures eq ""} continue
    dict set measured [$net getName] [list $net [is_clock $net] {*}$figures]
}

# clock nets, and the longest signal nets whose wire lies mostly on each
# of met1 to met4
set chosen {}
set by_layer {}
dict for {name entry} $measured {
    lassign $entry net clock length wide cuts series
    set sum [total $length]
    if {$clock} {
        dict set chosen $name clock
        continue
    }
    if {$sum == 0} continue
    foreach layer {met1 met2 met3 met4} {
        if {[dict exists $length $layer] && [dict get $length $layer] > 0.5 * $sum} {
            dict lappend by_layer $layer [list $name $sum]
        }
    }
}
foreach layer {met1 met2 met3 met4} {
    if {![dict exists $by_layer $layer]} {
        puts "extraction nets: FAIL, no signal net mostly on $layer"
        exit 1
    }
    foreach pair [lrange [lsort -integer -decreasing -index 1 [dict get $by_layer $layer]] 0 [expr {$per_layer - 1}]] {
        dict set chosen [lindex $pair 0] "signal_$layer"
    }
}

# table
file mkdir [file dirname $table]
set handle [open $table w]
puts $handle "# routed nets of $checkpoint, lengths in um"
set header [list net class driver rule length]
foreach layer $routing_layers {
    lappend header $layer
}
foreach layer $routing_layers {
    lappend header wide_$layer
}
foreach layer $cut_layers {
    lappend header cuts_$layer
}
foreach layer $cut_layers {
    lappend header series_$layer
}
puts $handle [join $header " "]
set clocks 0
dict for {name class} $chosen {
    lassign [dict get $measured $name] net clock length wide cuts series
    set driver [driver_of $net]
    set driver_text [expr {$driver eq "" ? "-" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    set rule [$net getNonDefaultRule]
    set row [list $name $class $driver_text [expr {$rule eq "NULL" ? "-" : [$rule getName]}] [format %.3f [expr {[total $length] / double($dbu)}]]]
    foreach layer $routing_layers {
        lappend row [format %.3f [expr {([dict exists $length $layer] ? [dict get $length $layer] : 0) / double($dbu)}]]
    }
    foreach layer $routing_layers {
        lappend row [format %.3f [expr {([dict exists $wide $layer] ? [dict get $wide $layer] : 0) / double($dbu)}]]
    }
    foreach layer $cut_layers {
        lappend row [expr {[dict exists $cuts $layer] ? [dict get $cuts $layer] : 0}]
    }
    foreach layer $cut_layers {
        lappend row [format %.3f [expr {[dict exists $series $layer] ? [dict get $series $layer] : 0.0}]]
    }
    puts $handle [join $row " "]
    incr clocks [expr {$class eq "clock"}]
}
close $handle
puts "extraction nets: $clocks clock nets and [expr {[dict size $chosen] - $clocks}] signal nets of $checkpoint in $table"
