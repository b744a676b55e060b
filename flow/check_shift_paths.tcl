# Every pin of the shift false path to */D and */GATE is out of use or constant in shift

source flow/settings.tcl
set database $::env(SHIFT_CHECK_DB)
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

set_thread_count $threads
foreach lib [concat $slow_libs [list $sram_lib]] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# The pins come from the exception as the constraints give it: every false
# path with -to alone, its objects kept as read_sdc runs.
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : [dict get $mode_sdcs shift]}]
set exception_pins {}
rename set_false_path ::plain_set_false_path
proc set_false_path {args} {
    set to [lsearch -exact $args -to]
    if {$to >= 0 && [lsearch -exact $args -from] < 0 && [lsearch -exact $args -through] < 0} {
        lappend ::exception_pins {*}[lindex $args [expr {$to + 1}]]
    }
    return [::plain_set_false_path {*}$args]
}
read_sdc $shift_sdc
rename set_false_path {}
rename ::plain_set_false_path set_false_path

# A pin passes if it is the D of a scan flop or the GATE of a scan clock
# gate whose SCE hangs on the scan_en tree with even polarity, or a pin of
# the clock controllers that shift holds. The tree is every net reached from
# the port through buffers and inverters, with its count of inversions.
set tree {}
set front [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $front]} {
    set next {}
    foreach {net parity} $front {
        if {[dict exists $tree [$net getName]]} {
            if {[dict get $tree [$net getName]] != $parity} {
                fail "scan_en reaches [$net getName] with both polarities"
            }
            continue
        }
        dict set tree [$net getName] $parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)\w*_\d+$} $master]} {
                set step 0
            } elseif {[regexp {__(clk)?inv\w*_\d+$} $master]} {
                set step 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet] [expr {($parity + $step) % 2}]
                }
            }
        }
    }
    set front $next
}
proc on_tree {inst} {
    set net [[$inst findITerm SCE] getNet]
    return [expr {$net ne "NULL" && [dict exists $::tree [$net getName]] && [dict get $::tree [$net getName]] == 0}]
}

# Controller cells that shift holds. test_mode=1 and scan_en=1 keep each
# capture sequencer in reset, so its flops (and the fast gate's enable behind
# burst_open) stand still; the test latch takes scan_en itself.
set names [lmap inst [$block getInsts] {$inst getName}]
set held_flops {}
set fast_gates {}
set test_latches {}
foreach controller {u_smp_ctrl u_dec_ctrl} {
    foreach {pattern count} {step* 3 burst_open* 1 u_start_sync.stage_1* 1 u_start_sync.stage_2* 1} {
        set found [lsearch -all -inline -glob $names $controller.$pattern]
        if {[llength $found] != $count} {
            fail "$controller.$pattern names [llength $found] cells, not $count"
        }
        lappend held_flops {*}$found
    }
    lappend fast_gates $controller.u_fast_gate
    lappend test_latches $controller.u_test_latch
}

# Each held flop must see its clear asserted by the case analysis alone; its
# output is then held at 0 for the fast gate's enable.
sta::find_logic_constants
set held {}
foreach name $held_flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm RESET_B] eq "NULL"} {
        fail "held flop $name has no RESET_B"
        continue
    }
    set value [sta::pin_sim_logic_value [sta::db_to_sta_pin [$inst findITerm RESET_B]]]
    if {$value ne "0"} {
        fail "$name/RESET_B is $value in shift, not 0"
        continue
    }
    dict set held $name 1
    set_case_analysis 0 [sta::db_to_sta_pin [$inst findITerm Q]]
}
sta::find_logic_constants

# the exception's own match
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set matched 0
set classes {}
foreach pin $exception_pins {
    incr matched
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set port [[$iterm getMTerm] getName]
    if {$port eq "D" && [string match sky130_fd_sc_hd__sdf* $master]} {
        if {[on_tree $inst]} {
            dict incr classes scan_flop
        } else {
            fail "$name/D: the scan flop's SCE is not on the scan_en tree with even polarity"
        }
    } elseif {$port eq "GATE" && [string match sky130_fd_sc_hd__sdlclkp* $master]} {
        if {[on_tree $inst]} {
            dict incr classes scan_clock_gate
        } else {
            fail "$name/GATE: the clock gate's SCE is not on the scan_en tree with even polarity"
        }
    } elseif {$port eq "D" && $name in $test_latches} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $tree [$net getName]] && [dict get $tree [$net getName]] == 0} {
            dict incr classes test_latch
        } else {
            fail "$name/D is not driven from scan_en with even polarity"
        }
    } elseif {$port eq "D" && [dict exists $held $name]} {
        dict incr classes held_flop
    } elseif {$port eq "GATE" && $name in $fast_gates} {
        set value [sta::pin_sim_logic_value $pin]
        if {$value eq "0"} {
            dict incr classes fast_gate
        } else {
            fail "$name/GATE is $value in shift, not 0"
        }
    } elseif {![dict exists $registers $name] && ![string match *clkp* $master]} {
        fail "$name/$port ($master) is an input of a combinational cell, which the exception need not match"
    } else {
        fail "$name/$port ($master) is none of the pins that shift takes out of use"
    }
}
if {$matched == 0} {
    fail "$shift_sdc has no false path to pins alone"
}

set counts [join [lmap {class count} $classes {list $class $count}] ", "]
if {[llength $failures]} {
    puts "check_shift_paths on $database with $shift_sdc: FAIL, [llength $failures] of $matched pins or cells ($counts)"
    exit 1
}
puts "check_shift_paths on $database with $shift_sdc: PASS, $matched pins ($counts)"
