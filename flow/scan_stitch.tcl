# Scan chains stitched by location, each within one clock domain, sourced by
# the placement stage after its first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# the cell that drives a net, or the port that feeds it
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    return {none {}}
}

# Domain of a flop: its clock traced back through gates and buffers to a root.
proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        lassign [driver_of $net] kind where
        if {$kind ne "cell"} {
            return "$kind:$where"
        }
        set cell [$where getInst]
        if {[dict exists $::scan_roots [$cell getName]]} {
            return [dict get $::scan_roots [$cell getName]]
        }
        set master [[$cell getMaster] getName]
        if {[string match *clkp_* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return "cell:[$cell getName]"
        }
    }
    return "deep:[$inst getName]"
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    dict lappend flops [domain_of $inst] $inst
}
foreach domain [dict keys $flops] {
    if {![dict exists $scan_chains $domain]} {
        error "scan flops in no chained domain: $domain ([llength [dict get $flops $domain]])"
    }
}

# Each domain is cut into vertical strips of equal count, one chain each,
# walked in rows that turn at the strip's edges.
proc order_strip {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set band [expr {int($y / $::scan_band)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -decreasing -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}
# Falling-edge flops lead, so that each shifts before the rising ones behind it.
proc falling_first {chain} {
    set falling {}
    set rising {}
    foreach inst $chain {
        if {[regexp {n_\d+$} [[$inst getMaster] getName]]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    return [concat $falling $rising]
}
proc head_first {chain patterns} {
    set head {}
    set rest {}
    foreach inst $chain {
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set match 1
            }
        }
        if {$match} {
            lappend head $inst
        } else {
            lappend rest $inst
        }
    }
    return [concat $head $rest]
}

set chains {}
dict for {domain count} $scan_chains {
    set insts [dict get $flops $domain]
    set by_x [lsort -real -index 0 [lmap inst $insts {list [lindex [location $inst] 0] $inst}]]
    set size [expr {int(ceil(double([llength $by_x]) / $count))}]
    for {set i 0} {$i < $count} {incr i} {
        set strip [lmap item [lrange $by_x [expr {$i * $size}] [expr {($i + 1) * $size - 1}]] {lindex $item 1}]
        set chain [order_strip $strip]
        set chain [falling_first $chain]
        if {$domain eq "hclk"} {
            set chain [head_first $chain $scan_head_hclk]
        }
        # A chain must not end on a synchronizer's first stage, whose output
        # would reach the scan_out gate from an asynchronous input.
        for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
            if {![string match *stage_1* [[lindex $chain $last] getName]]} break
        }
        set chain [concat [lrange $chain 0 [expr {$last - 1}]] [lrange $chain [expr {$last + 1}] end] [list [lindex $chain $last]]]
        lappend chains [list $domain $chain]
    }
}
if {[llength $chains] != [llength $scan_in_ports]} {
    error "[llength $chains] chains for [llength $scan_in_ports] scan ports"
}

# port nets: scan_in feeds the head, scan_out the AND of scan_en and the tail
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}
# The RTL ties scan_out low; the tie and its net go once nothing else reads them.
proc free_output {name} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[$old getName] eq $name} {
            $old rename "${name}_tie"
        }
        set loads [lsearch -all -inline -not [lmap iterm [$old getITerms] {$iterm isOutputSignal}] 1]
        if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                set used [lmap other [$tie getITerms] {expr {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"}}]
                if {1 ni $used} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $old
        }
    }
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
    return $net
}

set and_master [$db findMaster $scan_and_cell]
set file [open $scan_definitions w]
puts $file "# Scan chains of ppmr_rx, written by the placement stage: chain, domain, scan_in, scan_out, length, then the flops from scan_in to scan_out"
set index 0
foreach item $chains {
    lassign $item domain chain
    set length [llength $chain]
    if {$length > $scan_max_length} {
        error "chain $index of $domain has $length flops, over $scan_max_length"
    }
    set scan_in [lindex $scan_in_ports $index]
    set scan_out [lindex $scan_out_ports $index]
    set previous_net [port_net $scan_in]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous_net
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous_net [$q getNet]
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect [free_output $scan_out]
    $gate setLocation {*}[[lindex $chain end] getLocation]
    $gate setPlacementStatus PLACED
    puts $file "chain $index $domain $scan_in $scan_out $length"
    foreach inst $chain {
        puts $file "  [$inst getName]"
    }
    puts "scan chain $index: $domain, $length flops, $scan_in to $scan_out"
    incr index
}
close $file
global_connect
