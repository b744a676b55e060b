# Clock insertion, skew and SRAM read-capture order of one mode at one corner

source flow/settings.tcl
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "build/pnr/7_final.odb"}]
set mode $::env(MODE)
set corner $::env(CORNER)
set scratch [expr {[info exists ::env(CLOCK_DIR)] ? $::env(CLOCK_DIR) : "build/clk"}]
proc target {name default} {
    expr {[info exists ::env($name)] ? double($::env($name)) : $default}
}
set fast_skew [target FAST_SKEW_NS 0.6]
set slow_skew [target SLOW_SKEW_NS 0.8]
set domain_insertion [target DOMAIN_INSERTION_NS 3.5]
set hclk_insertion [target HCLK_INSERTION_NS 3.0]
set order_margin [target ORDER_MARGIN_NS 0.0]

# A target given with a corner list applies at those corners alone.
proc at_corner {name} {
    expr {![info exists ::env($name)] || $::corner in $::env($name)}
}
if {![at_corner ORDER_MARGIN_CORNERS]} {
    set order_margin 0.0
}
set dec_insertion [expr {[at_corner DEC_INSERTION_CORNERS] ? [target DEC_INSERTION_NS $domain_insertion] : $domain_insertion}]
set smp_insertion [expr {[at_corner SMP_INSERTION_CORNERS] ? [target SMP_INSERTION_NS $domain_insertion] : $domain_insertion}]
# The domain targets hold in func, and in capture too where INSERTION_MODES
# names it.
set insertion_modes [expr {[info exists ::env(INSERTION_MODES)] ? $::env(INSERTION_MODES) : "func"}]
set capture_smp_insertion [expr {"capture" in $insertion_modes ? $smp_insertion : $domain_insertion}]
set capture_dec_insertion [expr {"capture" in $insertion_modes ? $dec_insertion : $domain_insertion}]

# release figures, as mode corner clock value
proc reference {name} {
    set figures {}
    if {![info exists ::env($name)]} {
        return $figures
    }
    if {[llength $::env($name)] % 4} {
        return -code error "$name is not a list of mode, corner, clock and figure"
    }
    foreach {mode corner clock value} $::env($name) {
        if {![string is double -strict $value]} {
            return -code error "$name has no figure for $mode $corner $clock"
        }
        dict set figures "$mode $corner $clock" $value
    }
    return $figures
}

# The controllers' own flops sit at the clock pins ahead of the domain
# trees, so they are reported apart and not held to the tree targets.
set controller_cells {u_smp_ctrl.* u_dec_ctrl.*}

set lines {}
set failures 0
proc item {verdict what figure {limit ""} {detail ""}} {
    # Figures under the coupling bound are reported beside the targets and
    # not held to them.
    if {$::coupling_bound && ($verdict eq "INFO" || $limit ne "") && [regexp {^-?\d+\.\d+$} $figure]} {
        set detail [string trimright "coupling bound[expr {$limit eq "" ? "" : [format ", limit %.3f not applied" $limit]}], $detail" ", "]
        set verdict INFO
        set limit ""
    }
    set limit_text [expr {$limit eq "" ? "" : [format "limit %.3f" $limit]}]
    set text [format "%-4s %-7s %-4s %-36s %-22s %8s %-12s %s" $verdict $::mode $::corner \
        [lindex $what 0] [lindex $what 1] $figure $limit_text $detail]
    lappend ::lines [string trimright $text]
    puts [string trimright $text]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}
proc stop {reason} {
    item FAIL {session -} - "" $reason
    finish
}
proc finish {} {
    set verdict [expr {$::failures ? "FAIL" : "PASS"}]
    set last "clocks $::mode $::corner: $verdict ([llength $::lines] lines, $::failures failed) on $::checkpoint, parasitics from $::parasitics"
    puts $last
    if {[info exists ::env(REPORT)]} {
        file mkdir [file dirname $::env(REPORT)]
        set handle [open $::env(REPORT) w]
        puts $handle [join [concat $::lines [list $last]] "\n"]
        close $handle
    }
    exit [expr {$::failures ? 1 : 0}]
}
set parasitics none

# Crosstalk bound: late arrivals with every coupling capacitance doubled,
# early arrivals with it dropped
set coupling_bound 0
if {[info exists ::env(CLOCK_COUPLING_BOUND)] && $::env(CLOCK_COUPLING_BOUND) ni {"" 0}} {
    if {$::env(CLOCK_COUPLING_BOUND) ne "1"} {
        stop "CLOCK_COUPLING_BOUND is $::env(CLOCK_COUPLING_BOUND), not 0 or 1"
    }
    set coupling_bound 1
}

# views of the corner
if {![dict exists $mode_sdcs $mode]} {
    stop "no constraints for mode $mode"
}
if {[catch {reference INSERTION_REFERENCE} insertion_reference] || [catch {reference SKEW_REFERENCE} skew_reference]} {
    stop [expr {[info exists skew_reference] ? $skew_reference : $insertion_reference}]
}
switch $corner {
    slow {
        set libs $slow_libs
        set library sky130_fd_sc_hd__ss_100C_1v60
        set corner_name ss_100C_1v60
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    }
    fast {
        set libs $fast_libs
        set library sky130_fd_sc_hd__ff_n40C_1v95
        set corner_name ff_n40C_1v95
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
    }
    typical {
        set libs [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]
        set library sky130_fd_sc_hd__tt_025C_1v80
        set corner_name tt_025C_1v80
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    }
    default {
        stop "no corner $corner"
    }
}
# Targets stated on sign-off's parasitics are not checked on our own extraction.
set spef_given [expr {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""}]
if {[info exists ::env(SPEF_REQUIRED)] && $::env(SPEF_REQUIRED) && !$spef_given} {
    stop "these targets need sign-off's parasitics, and SPEF_DIR is not set"
}
set_thread_count $threads
foreach lib $libs {
    read_liberty $lib
}
read_liberty $sram_lib
if {[llength [get_libs -quiet $library]] != 1 || [llength [get_lib_cells -quiet $library/sky130_fd_sc_hd__clkbuf_16]] != 1} {
    stop "library $library is not loaded"
}
if {[llength [get_lib_cells -quiet */$sram]] != 1} {
    stop "SRAM view $sram is not loaded"
}
if {![file exists $checkpoint]} {
    stop "no checkpoint $checkpoint"
}
read_db $checkpoint

# constraints with the tree built
set ::clock_tree_built 1
read_sdc [dict get $mode_sdcs $mode]
set_propagated_clock [all_clocks]

# parasitics: the sign-off extraction where given, else our own
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    set spef [lindex [glob -nocomplain $::env(SPEF_DIR)/parasitics/$corner_name.spef $::env(SPEF_DIR)/$corner_name.spef] 0]
    if {$spef eq ""} {
        stop "no $corner_name.spef in $::env(SPEF_DIR)"
    }
    set parasitics "sign-off SPEF $spef"

    # The SPEF must belong to this layout. OpenROAD extracts the checkpoint's
    # DEF with the corner's rules and the kit's cut resistances, and every
    # routed net must carry the same pins, total capacitance and resistance
    # in both. The layout tool's own extraction is not used here: it differs
    # from OpenROAD's by up to half on single nets, far more than the few
    # nets that an ECO changes.
    file mkdir $scratch
    set reference_def $scratch/${mode}_${corner_name}_reference.def
    set reference_spef $scratch/${mode}_${corner_name}_reference.spef
    file delete $reference_spef
    write_def $reference_def
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    if {[catch {exec env REFERENCE_DEF=$reference_def REFERENCE_SPEF=$reference_spef REFERENCE_RULES=$rules \
            $openroad -no_splash -exit flow/spef_reference.tcl > $scratch/${mode}_${corner_name}_reference.log 2>@1} error] ||
        ![file exists $reference_spef]} {
        item FAIL {parasitics spef_match} - "" "no reference extraction of $checkpoint ([string range $error 0 120])"
    } else {
        catch {exec python3 flow/spef_match.py $spef $reference_spef 2>@1} matched
        set verdict ""
        foreach line [split $matched "\n"] {
            if {[regexp {^FAIL spef_match: (.*)$} $line -> text]} {
                item FAIL {parasitics spef_match} - "" $text
            } elseif {[regexp {^spef_match: (PASS|FAIL), (.*)$} $line -> verdict text]} {
                item $verdict {parasitics spef_match} - "" "$text, against $reference_spef"
            }
        }
        if {$verdict eq ""} {
            item FAIL {parasitics spef_match} - "" "no verdict from the SPEF comparison"
        }
        file delete $reference_def
    }
} else {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        stop "checkpoint has no routing to extract"
    }
    set spef $scratch/${mode}_$corner_name.spef
    file mkdir $scratch
    source flow/extraction.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    set parasitics "extract_parasitics with [file tail $rules] and the kit's cut resistances"
}
read_spef $spef

# Every driven net on a clock path must carry parasitics, so an unrouted
# net fails here rather than passing with zero wire.
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+/\S+)\s*$} $line -> name]} {
        lappend unannotated $name
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
    stop "parasitic annotation report not understood"
}

# sinks of each clock: register and macro clock pins
set sinks {}
set controller_sinks {}
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    dict lappend clock_pin_of $cell $pin
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 0} {
        continue
    }
    set key [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : [join [lsort $clocks] +]}]
    set apart 0
    foreach pattern $controller_cells {
        if {[string match $pattern $cell]} {
            set apart 1
        }
    }
    if {$apart} {
        dict lappend controller_sinks $key $pin
    } else {
        dict lappend sinks $key $pin
    }
}

proc arrival {pin side edge} {
    set value [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# The same SPEF is read again for each side with its factor. Every sink must
# then be later on the late side and earlier on the early side than with the
# nominal coupling, or a factor did not act.
if {$coupling_bound} {
    set nominal {}
    dict for {name pins} $sinks {
        foreach pin $pins {
            dict set nominal [get_full_name $pin] [list [arrival $pin max rise] [arrival $pin min rise]]
        }
    }
    if {[catch {
        read_spef -max -coupling_reduction_factor 2 $spef
        read_spef -min -coupling_reduction_factor 0 $spef
    } error]} {
        stop "coupling bound: $spef not read with coupling factors ([string range $error 0 120])"
    }
    set parasitics "$parasitics, coupling bound (coupling doubled late, dropped early)"
    dict for {name pins} $sinks {
        set unmoved {}
        set later 0.0
        set earlier 0.0
        foreach pin $pins {
            lassign [dict get $nominal [get_full_name $pin]] late early
            set bound_late [arrival $pin max rise]
            set bound_early [arrival $pin min rise]
            if {"" in [list $late $early $bound_late $bound_early]} {
                lappend unmoved "[get_full_name $pin] without arrival"
                continue
            }
            if {$bound_late - $late < 1e-6 || $early - $bound_early < 1e-6} {
                lappend unmoved [format "%s late %.4f to %.4f, early %.4f to %.4f" [get_full_name $pin] $late $bound_late $early $bound_early]
                continue
            }
            set later [expr {max($later, $bound_late - $late)}]
            set earlier [expr {max($earlier, $early - $bound_early)}]
        }
        if {[llength $unmoved]} {
            item FAIL [list $name coupling_factor] [llength $unmoved] "" \
                "of [llength $pins] sinks not moved by the coupling factors, first [lindex $unmoved 0]"
        } else {
            item PASS [list $name coupling_factor] [llength $pins] "" \
                [format "every sink later by up to %.3f and earlier by up to %.3f than with nominal coupling" $later $earlier]
        }
    }
}

# Insertion is the late arrival of the rising edge from the clock's source
# pin, through the controller for a generated clock. Skew is the spread of
# the same figure over the clock's sinks.
proc spread {pins} {
    set worst ""
    set best ""
    set total 0.0
    foreach pin $pins {
        set value [arrival $pin max rise]
        if {$value eq ""} {
            return [list error [get_full_name $pin]]
        }
        set total [expr {$total + $value}]
        if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value [get_full_name $pin]]
        }
        if {$best eq "" || $value < [lindex $best 0]} {
            set best [list $value [get_full_name $pin]]
        }
    }
    return [list ok $best $worst [expr {$total / [llength $pins]}]]
}

# targets of each mode: clock, skew limit, insertion limit
switch $mode {
    func {
        set checked [list smp_clk_gen $fast_skew $smp_insertion dec_clk_gen $fast_skew $dec_insertion hclk $slow_skew $hclk_insertion]
        set expected {smp_clk smp_clk_gen dec_clk dec_clk_gen hclk test_clk}
    }
    capture {
        set checked [list smp_clk_gen $fast_skew $capture_smp_insertion dec_clk_gen $fast_skew $capture_dec_insertion test_clk $slow_skew ""]
        set expected {smp_clk smp_clk_gen dec_clk dec_clk_gen test_clk}
    }
    shift {
        set checked [list smp_clk_gen $slow_skew "" dec_clk_gen $slow_skew "" test_clk $slow_skew ""]
        set expected {test_clk smp_clk_gen dec_clk_gen}
    }
}
foreach name $expected {
    if {[llength [get_clocks -quiet $name]] != 1} {
        item FAIL [list $name clock] - "" "clock $name is not defined in $mode"
    }
}
set mixed [lsearch -all -inline [dict keys $sinks] *+*]
foreach key $mixed {
    item FAIL [list $key clock_pins] [llength [dict get $sinks $key]] "" "clock pins reached by more than one clock"
}

foreach {name skew_limit insertion_limit} $checked {
    if {![dict exists $sinks $name]} {
        item FAIL [list $name clock_pins] 0 "" "no register or macro clock pin on $name"
        continue
    }
    set pins [dict get $sinks $name]
    set result [spread $pins]
    if {[lindex $result 0] ne "ok"} {
        item FAIL [list $name insertion] - "" "no arrival at [lindex $result 1]"
        continue
    }
    lassign $result - best worst mean
    set macros [llength [lsearch -all [lmap pin $pins {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock}] 1]]
    set detail [format "min %.3f mean %.3f over %d pins (%d on macros), latest %s" [lindex $best 0] $mean [llength $pins] $macros [lindex $worst 1]]
    set figure [format %.3f [lindex $worst 0]]
    if {$insertion_limit eq ""} {
        item INFO [list $name insertion_max_ns] $figure "" $detail
    } else {
        item [expr {$figure <= $insertion_limit ? "PASS" : "FAIL"}] [list $name insertion_max_ns] $figure $insertion_limit $detail
    }
    if {[dict exists $insertion_reference "$mode $corner $name"]} {
        set before [dict get $insertion_reference "$mode $corner $name"]
        set growth [format %.3f [expr {$figure - $before}]]
        set limit [target INSERTION_GROWTH_NS 0.0]
        item [expr {$growth <= $limit ? "PASS" : "FAIL"}] [list $name insertion_growth_ns] $growth $limit \
            [format "%.3f against %.3f in the reference, latest %s" $figure $before [lindex $worst 1]]
        dict unset insertion_reference "$mode $corner $name"
    }
    # The SRAM clock pins stand behind their capture registers on purpose
    # (the order check below), so skew is taken over the registers alone.
    set register_pins {}
    foreach pin $pins {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend register_pins $pin
        }
    }
    if {[llength $register_pins] == 0} {
        item FAIL [list $name register_pins] 0 "" "no register clock pin on $name"
        continue
    }
    lassign [spread $register_pins] - best worst
    set skew [format %.3f [expr {[lindex $worst 0] - [lindex $best 0]}]]
    item [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] [list $name skew_ns] $skew $skew_limit \
        [format "%s %.3f to %s %.3f, over %d registers" [lindex $worst 1] [lindex $worst 0] [lindex $best 1] [lindex $best 0] [llength $register_pins]]
    if {[info exists ::env(SKEW_REFERENCE)]} {
        if {![dict exists $skew_reference "$mode $corner $name"]} {
            item FAIL [list $name skew_growth_ns] - "" "no reference skew for $name in $mode at $corner"
            continue
        }
        set before [dict get $skew_reference "$mode $corner $name"]
        set growth [format %.3f [expr {$skew - $before}]]
        set limit [target SKEW_GROWTH_NS 0.0]
        item [expr {$growth <= $limit ? "PASS" : "FAIL"}] [list $name skew_growth_ns] $growth $limit \
            [format "%.3f against %.3f in the reference, %s to %s" $skew $before [lindex $worst 1] [lindex $best 1]]
    }
}
foreach key [dict keys $insertion_reference "$mode $corner *"] {
    item FAIL [list [lindex $key 2] insertion_growth_ns] - "" "reference insertion for [lindex $key 2], which has no insertion figure in $mode"
}

# clocks without a target of their own in this mode
dict for {name pins} $sinks {
    if {$name in [lmap {checked_name - -} $checked {set checked_name}] || $name in $mixed} continue
    set result [spread $pins]
    if {[lindex $result 0] ne "ok"} {
        item FAIL [list $name insertion] - "" "no arrival at [lindex $result 1]"
        continue
    }
    lassign $result - best worst mean
    item INFO [list $name insertion_max_ns] [format %.3f [lindex $worst 0]] "" \
        [format "min %.3f mean %.3f over %d pins, no target in %s" [lindex $best 0] $mean [llength $pins] $mode]
}
dict for {name pins} $controller_sinks {
    set result [spread $pins]
    if {[lindex $result 0] ne "ok"} {
        item FAIL [list $name controller] - "" "no arrival at [lindex $result 1]"
        continue
    }
    lassign $result - best worst mean
    item INFO [list $name controller_insertion_ns] [format %.3f [lindex $worst 0]] "" \
        [format "min %.3f over %d controller flops, not a tree sink" [lindex $best 0] [llength $pins]]
}

# clock path of a sink, from the sink back to the first cell that is not a
# buffer, an inverter or a clock gate
proc clock_path {pin} {
    set path [list $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        lappend path $driver
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} {
            set pin [get_pins [get_full_name $cell]/A]
        } elseif {[regexp {__s?dlclkp} $master]} {
            set pin [get_pins [get_full_name $cell]/CLK]
        } else {
            break
        }
        lappend path $pin
    }
    return $path
}
proc inverting {path} {
    set count 0
    foreach pin $path {
        if {[get_property $pin direction] eq "output" &&
            [regexp {__(clk)?inv} [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr count
        }
    }
    return [expr {$count % 2}]
}

# Read data changes right after the next rising edge at the macro, which
# static timing does not see, because the view launches it from the falling
# edge. Each register that takes a macro's read data must therefore be clocked
# no later than the macro. The margin is the macro's early arrival less the
# register's late arrival, with the shared part of their clock paths credited.
if {$mode in {func capture}} {
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set macros [lsort [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $sram ? [$inst getName] : [continue]}
    }]]
    if {[llength $macros] == 0} {
        item FAIL {order macros} 0 "" "no $sram instance"
    }
    foreach macro $macros {
        foreach port {1 0} {
            set captured {}
            foreach out [get_pins $macro/dout${port}*] {
                set front [list $out]
                set seen {}
                for {set level 0} {$level < 16 && [llength $front]} {incr level} {
                    set next {}
                    foreach pin $front {
                        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
                            if {[get_property $load direction] ne "input" || [dict exists $seen [get_full_name $load]]} continue
                            dict set seen [get_full_name $load] 1
                            set cell [get_full_name [get_cells -of_objects $load]]
                            if {$cell eq $macro} continue
                            if {[dict exists $registers $cell]} {
                                dict set captured $cell 1
                            } else {
                                lappend next {*}[get_pins -quiet -of_objects [get_cells $cell] -filter "direction==output"]
                            }
                        }
                    }
                    set front $next
                }
            }
            set item [list [string map {\\ {}} $macro] order_dout${port}_ns]
            if {[dict size $captured] == 0} {
                if {$port == 1} {
                    item FAIL $item - "" "no register takes dout1"
                } else {
                    item INFO $item - "" "no register takes dout0"
                }
                continue
            }
            set macro_clock [get_pins $macro/clk$port]
            set macro_path [clock_path $macro_clock]
            set macro_early [arrival $macro_clock min rise]
            set macro_late [arrival $macro_clock max rise]
            set worst ""
            foreach cell [dict keys $captured] {
                set clock_pin [expr {[dict exists $clock_pin_of $cell] ? [lindex [dict get $clock_pin_of $cell] 0] : ""}]
                set register_late [expr {$clock_pin eq "" ? "" : [arrival $clock_pin max rise]}]
                if {$register_late eq "" || $macro_early eq ""} {
                    set worst [list "" $cell 0]
                    break
                }
                set register_path [clock_path $clock_pin]
                set credit 0.0
                set shared ""
                set from_root_a [lreverse $macro_path]
                set from_root_b [lreverse $register_path]
                for {set i 0} {$i < [llength $from_root_a] && $i < [llength $from_root_b]} {incr i} {
                    if {[get_full_name [lindex $from_root_a $i]] ne [get_full_name [lindex $from_root_b $i]]} break
                    set shared [lindex $from_root_a $i]
                    set below [lrange $from_root_a $i end]
                }
                if {$shared ne ""} {
                    set edge [expr {[inverting [lrange $below 1 end]] ? "fall" : "rise"}]
                    set credit [expr {[arrival $shared max $edge] - [arrival $shared min $edge]}]
                }
                set margin [expr {$macro_early - $register_late + $credit}]
                if {$worst eq "" || $margin < [lindex $worst 0]} {
                    set worst [list $margin $cell $register_late $credit [expr {$shared eq "" ? "none" : [get_full_name $shared]}]]
                }
            }
            if {[lindex $worst 0] eq ""} {
                item FAIL $item - "" "no clock arrival at [lindex $worst 1] or $macro/clk$port"
                continue
            }
            lassign $worst margin cell register_late credit shared
            set figure [format %.3f $margin]
            item [expr {$figure >= $order_margin ? "PASS" : "FAIL"}] $item $figure $order_margin \
                [format "%d registers, worst %s late %.3f, clk%d early %.3f late %.3f, credit %.3f from %s" \
                    [dict size $captured] $cell $register_late $port $macro_early $macro_late $credit $shared]
        }
    }
}

# Transition at every pin of the functional trees: each net from the
# controller output or the hclk multiplexer down, drivers and every load.
proc transition {pin} {
    set worst ""
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6 && ($worst eq "" || $value > $worst)} {
            set worst $value
        }
    }
    return $worst
}
proc tree_pins {root} {
    set output [get_pins -of_objects [get_cells $root] -filter "direction==output"]
    set pins [list $output]
    set front [list $output]
    for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
        set next {}
        foreach driver $front {
            set net [get_nets -quiet -of_objects $driver]
            if {$net in {"" NULL}} continue
            foreach load [get_pins -quiet -of_objects $net] {
                if {[get_property $load direction] ne "input"} continue
                lappend pins $load
                set master [get_property [get_cells -of_objects $load] ref_name]
                if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master] ||
                    ([regexp {__s?dlclkp} $master] && [get_property $load lib_pin_name] eq "CLK")} {
                    set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"]
                    lappend pins {*}$output
                    lappend next {*}$output
                }
            }
        }
        set front $next
    }
    return $pins
}
if {$mode eq "func" && [info exists ::env(CLOCK_TRANSITION_NS)] && [at_corner CLOCK_TRANSITION_CORNERS]} {
    set tree_limit [target CLOCK_TRANSITION_NS 0.0]
    foreach {name root} {smp_clk_gen u_smp_ctrl.u_out_gate dec_clk_gen u_dec_ctrl.u_out_gate hclk u_hclk_mux.u_cell} {
        # DEC_TRANSITION_NS, where given, holds the dec tree alone.
        set limit [expr {$name eq "dec_clk_gen" ? [target DEC_TRANSITION_NS $tree_limit] : $tree_limit}]
        if {[llength [get_cells -quiet $root]] != 1} {
            item FAIL [list $name transition_ns] - "" "no cell $root"
            continue
        }
        set pins [tree_pins $root]
        set reached {}
        set worst ""
        set missing ""
        set over {}
        foreach pin $pins {
            dict set reached [get_full_name $pin] 1
            set value [transition $pin]
            if {$value eq ""} {
                set missing [get_full_name $pin]
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            set net [expr {$net in {"" NULL} ? "no net" : [get_full_name $net]}]
            if {$worst eq "" || $value > [lindex $worst 0]} {
                set worst [list $value [get_full_name $pin] $net]
            }
            if {[format %.3f $value] > $limit && (![dict exists $over $net] || $value > [dict get $over $net])} {
                dict set over $net $value
            }
        }
        if {$missing ne ""} {
            item FAIL [list $name transition_ns] - "" "no transition at $missing"
            continue
        }
        set unreached [lmap pin [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : {}}] {
            expr {[dict exists $reached [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
        }]
        if {[llength $unreached]} {
            item FAIL [list $name transition_ns] [llength $unreached] "" "clock pins not reached from $root, first [lindex $unreached 0]"
            continue
        }
        set figure [format %.3f [lindex $worst 0]]
        set nets [lmap {net value} [lsort -stride 2 -index 1 -real -decreasing $over] {format "%s %.3f" $net $value}]
        item [expr {$figure <= $limit ? "PASS" : "FAIL"}] [list $name transition_ns] $figure $limit \
            [format "worst %s on %s, over %d pins from %s; %d nets over the limit%s" [lindex $worst 1] [lindex $worst 2] \
                [llength $pins] $root [dict size $over] [expr {[dict size $over] ? " ([join $nets {, }])" : ""}]]
    }
}

# transition at each SRAM clock pin
if {$mode eq "func" && [info exists ::env(SRAM_TRANSITION_NS)] && [at_corner SRAM_TRANSITION_CORNERS]} {
    set limit [target SRAM_TRANSITION_NS 0.0]
    set macros [lsort [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $sram ? [$inst getName] : [continue]}
    }]]
    if {[llength $macros] == 0} {
        item FAIL {transition macros} 0 "" "no $sram instance"
    }
    foreach macro $macros {
        foreach port {0 1} {
            set what [list [string map {\\ {}} $macro] clk${port}_transition_ns]
            set pin [get_pins -quiet $macro/clk$port]
            set value [expr {[llength $pin] == 1 ? [transition $pin] : ""}]
            if {$value eq ""} {
                item FAIL $what - "" "no transition at $macro/clk$port"
                continue
            }
            set net [get_nets -of_objects $pin]
            set driver [lmap candidate [get_pins -quiet -of_objects $net] {
                expr {[get_property $candidate direction] eq "output" ? [get_full_name $candidate] : [continue]}
            }]
            set figure [format %.3f $value]
            item [expr {$figure <= $limit ? "PASS" : "FAIL"}] $what $figure $limit \
                [format "net %s, driver %s, %d loads" [get_full_name $net] [expr {$driver eq "" ? "none" : [join $driver ,]}] \
                    [expr {[llength [get_pins -quiet -of_objects $net]] - [llength $driver]}]]
        }
    }
}

# Each SRAM clock pin must hang on a clock gate of its own.
if {$mode eq "func" && [info exists ::env(SRAM_GATED)] && $::env(SRAM_GATED)} {
    set macros [lsort [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $sram ? $inst : [continue]}
    }]]
    if {[llength $macros] == 0} {
        item FAIL {gating macros} 0 "" "no $sram instance"
    }
    foreach macro $macros {
        foreach port {0 1} {
            set what [list [string map {\\ {}} [$macro getName]] clk${port}_gate]
            set net [[$macro findITerm clk$port] getNet]
            set driver ""
            foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                item FAIL $what - "" "clk$port has no driver"
                continue
            }
            set cell [[[$driver getInst] getMaster] getName]
            set loads [llength [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
            }]]
            set gated [expr {[regexp {__s?dlclkp_} $cell] && [[$driver getMTerm] getName] eq "GCLK"}]
            item [expr {$gated && $loads == 1 ? "PASS" : "FAIL"}] $what $loads "" \
                [format "driver %s (%s), %d loads" [string map {\\ {}} [[$driver getInst] getName]] $cell $loads]
        }
    }
}

# nets on the measured clock paths without parasitics
set clock_nets {}
dict for {name pins} $sinks {
    foreach pin $pins {
        foreach step [clock_path $pin] {
            if {[get_property $step direction] eq "output"} {
                dict set clock_nets [get_full_name $step] 1
            }
        }
    }
}
set bare [lmap name $unannotated {expr {[dict exists $clock_nets $name] ? $name : [continue]}}]
if {[llength $bare]} {
    item FAIL {parasitics clock_drivers} [llength $bare] "" "clock drivers without parasitics, first [lindex $bare 0]"
} else {
    item INFO {parasitics unannotated} $unannotated_count "" "drivers without parasitics, none on a clock path"
}

# Coupling on the measured clock nets in the SPEF of the bound, by the same
# parser as the clock stage report, which fails on any line it cannot read
if {$coupling_bound} {
    set listing $scratch/${mode}_${corner_name}_clock_nets.txt
    file mkdir $scratch
    set handle [open $listing w]
    set listed {}
    dict for {name pins} $sinks {
        foreach pin $pins {
            foreach step [clock_path $pin] {
                if {[get_property $step direction] ne "output"} continue
                set net [get_nets -quiet -of_objects $step]
                if {$net in {"" NULL} || [dict exists $listed [get_full_name $net]]} continue
                dict set listed [get_full_name $net] 1
                set cell [get_cells -of_objects $step]
                puts $handle [string map {\\ {}} [join [list $name [get_full_name $net] [get_full_name $cell] [get_property $cell ref_name]]]]
            }
        }
    }
    close $handle
    catch {exec python3 flow/clock_coupling.py --corner $corner $spef $listing 2>@1} coupling
    set summary [lindex [split [string trimright $coupling "\n"] "\n"] end]
    if {![regexp {^clock coupling \S+: (\d+) nets, coupling ([0-9.]+) of ([0-9.]+) fF} $summary -> count coupled total]} {
        item FAIL {coupling clock_nets} - "" "coupling of the clock nets not read from $spef: [string range $summary 0 160]"
    } elseif {$coupled <= 0.0} {
        item FAIL {coupling clock_nets} $count "" "no coupling capacitance on the $count measured clock nets in $spef, so the bound equals the nominal figures"
    } else {
        item PASS {coupling clock_nets} $count "" "coupling $coupled of $total fF on the measured clock nets in $spef"
    }
}

finish
