# Checks of a placed checkpoint for CI. Once per mode: every name in the
# constraints matches an object and every exception a path, and the
# unconstrained endpoints are listed. With MODE all: no endpoint is
# unconstrained in every mode, the macros are legal and every supply pin is on
# its net.

source flow/settings.tcl
set previous $::env(CHECKPOINT)
set mode $::env(MODE)
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}
file mkdir $reports

set_thread_count $threads
foreach lib [concat $slow_libs [list $sram_lib]] {
    read_liberty $lib
}
read_db $results/$previous.odb
set block [ord::get_db_block]

if {$mode ne "all"} {
    # queries of the constraints that find nothing
    set ::reading 0
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $command ::plain_$command
        proc $command {args} [string map [list COMMAND $command] {
            set found [::plain_COMMAND {*}$args]
            if {$::reading && [llength $found] == 0 && "-quiet" ni $args} {
                fail "COMMAND $args matches nothing"
            }
            return $found
        }]
    }

    # exceptions, kept to look for their paths
    set exceptions {}
    foreach command {set_max_delay set_false_path set_multicycle_path set_min_delay} {
        rename $command ::plain_$command
        proc $command {args} [string map [list COMMAND $command] {
            if {$::reading} {
                lappend ::exceptions [list COMMAND $args]
            }
            return [::plain_COMMAND {*}$args]
        }]
    }

    set ::reading 1
    read_sdc [dict get $mode_sdcs $mode]
    set ::reading 0
    source $platform/setRC.tcl
    estimate_parasitics -placement

    foreach exception $exceptions {
        lassign $exception command words
        set ends {}
        foreach key {-from -to -through} {
            if {[set at [lsearch -exact $words $key]] >= 0} {
                lappend ends $key [lindex $words [expr {$at + 1}]]
            }
        }
        # A false path leaves its paths unconstrained, so those count too.
        if {![llength [find_timing_paths -path_delay max -unconstrained {*}$ends -group_path_count 1]]} {
            set names [lmap {key objects} $ends {
                set shown [lmap object [lrange $objects 0 2] {get_full_name $object}]
                list $key [expr {[llength $objects] > 3 ? "$shown and [expr {[llength $objects] - 3}] more" : $shown}]
            }]
            fail "$command [join $names] matches no path in $mode"
        }
    }

    set listing [file join $reports ${previous}_$mode.unconstrained.txt]
    check_setup -verbose -unconstrained_endpoints > $listing
} else {
    # endpoints that no mode constrains
    set seen {}
    foreach one [dict keys $mode_sdcs] {
        set handle [open [file join $reports ${previous}_$one.unconstrained.txt]]
        set ends [lmap line [split [read $handle] "\n"] {expr {[string match "  *" $line] ? [string trim $line] : [continue]}}]
        close $handle
        dict set seen $one $ends
    }
    set first [lindex [dict keys $seen] 0]
    foreach end [dict get $seen $first] {
        set everywhere 1
        dict for {one ends} $seen {
            if {$end ni $ends} {
                set everywhere 0
            }
        }
        if {$everywhere} {
            fail "$end is unconstrained in every mode"
        }
    }

    # macros: fixed, inside the core, on the manufacturing grid, apart
    set dbu [$block getDbUnitsPerMicron]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                fail "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} {
        fail "no macro is placed"
    }

    # supplies
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} continue
            set want [expr {$kind eq "POWER" ? $power_net : $ground_net}]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $want} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
            }
        }
    }
    foreach net [list $power_net $ground_net] {
        if {[catch {check_power_grid -net $net} message]} {
            fail "supply $net: $message"
        }
    }
}

if {[llength $failures]} {
    puts "check_place $mode on $previous: [llength $failures] failures"
    exit 1
}
puts "check_place $mode on $previous: passed"
