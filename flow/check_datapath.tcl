# Data-path setup and hold of one mode at one corner, on our extraction of the layout with its fill

source flow/settings.tcl
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "$results/12_eco_insertion.odb"}]
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set scratch [expr {[info exists ::env(DATAPATH_DIR)] ? $::env(DATAPATH_DIR) : "build/datapath"}]
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 10}]

set lines {}
set failures 0
proc item {verdict what figure {detail ""}} {
    set text [format "%-4s %-7s %-4s %-22s %10s %s" $verdict $::mode $::corner $what $figure $detail]
    lappend ::lines [string trimright $text]
    puts [string trimright $text]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}
proc finish {} {
    set verdict [expr {$::failures ? "FAIL" : "PASS"}]
    set last "datapath $::mode $::corner: $verdict ([llength $::lines] lines, $::failures failed) on $::checkpoint with $::sdc"
    if {[info exists ::coupling_bound] && $::coupling_bound} {
        append last ", couplings at ${::late_factor}x late and ${::early_factor}x early"
    }
    puts $last
    if {[info exists ::env(REPORT)]} {
        file mkdir [file dirname $::env(REPORT)]
        set handle [open $::env(REPORT) w]
        puts $handle [join [concat $::lines [list $last]] "\n"]
        close $handle
    }
    exit [expr {$::failures ? 1 : 0}]
}
proc stop {reason} {
    item FAIL session - $reason
    finish
}

# Crosstalk bound. With COUPLING_BOUND=1 late paths take every coupling to
# another signal net at twice its value and early paths at none; couplings
# to the fill and the supplies are grounded by the extraction in any case.
set coupling_bound [expr {[info exists ::env(COUPLING_BOUND)] ? $::env(COUPLING_BOUND) : 0}]
if {$coupling_bound ni {0 1}} {
    stop "COUPLING_BOUND is $coupling_bound, not 0 or 1"
}
set late_factor 2
set early_factor 0

# views of the corner
switch $corner {
    slow {
        set libs $slow_libs
        set library sky130_fd_sc_hd__ss_100C_1v60
    }
    fast {
        set libs $fast_libs
        set library sky130_fd_sc_hd__ff_n40C_1v95
    }
    default {
        stop "no corner $corner"
    }
}
set rules [dict get $eco_rc_rules $corner]
if {![file exists $sdc]} {
    stop "no constraints $sdc"
}
if {![file exists $checkpoint]} {
    stop "no checkpoint $checkpoint"
}
set_thread_count $threads
foreach lib $libs {
    read_liberty $lib
}
read_liberty $sram_lib
if {[llength [get_libs -quiet $library]] != 1 || [llength [get_lib_cells -quiet */$sram]] != 1} {
    stop "library $library or the SRAM view is not loaded"
}
read_db $checkpoint
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    stop "checkpoint has no routing to extract"
}

# Fill bounds. The extractor counts laid fill (dbFill) as neither grounded
# nor floating metal: it adds less to each net than the same shapes laid as
# ground wires. Fill can only add capacitance, grounded fill the most. So
# late paths take the fill as grounded metal and early paths take no fill,
# and setup (late data, early capture clock) and hold (early data, late
# capture clock) each see the worse bound.
set ground [$block findNet $ground_net]
if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
    stop "no ground net $ground_net"
}
file mkdir $scratch/parasitics
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
set fills [$block getFills]
set fill_count [llength $fills]
set fill_wire [odb::dbSWire_create $ground ROUTED]
foreach fill $fills {
    set box [$fill getRect]
    odb::dbSBox_create $fill_wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    odb::dbFill_destroy $fill
}
# The extraction grounds at their nominal value the couplings under its
# threshold (0.1 fF by default), which the factors then miss. On release
# 2.2 at the slow corner that was 6.5 of 79.7 pF of coupling; a threshold
# of 0 keeps it all for a SPEF 1.6 times as large in the same run time.
set extraction_options {}
if {$coupling_bound} {
    set coupling_threshold [expr {[info exists ::env(COUPLING_THRESHOLD)] ? $::env(COUPLING_THRESHOLD) : 0}]
    lappend extraction_options -coupling_threshold $coupling_threshold
}
set late_spef $scratch/parasitics/${mode}_${corner}_fill_grounded.spef
source flow/extraction.tcl
extract_parasitics -ext_model_file $rules {*}$extraction_options
write_spef $late_spef

odb::dbSWire_destroy $fill_wire
set early_spef $scratch/parasitics/${mode}_${corner}_fill_removed.spef
source flow/extraction.tcl
extract_parasitics -ext_model_file $rules {*}$extraction_options
write_spef $early_spef

# total capacitance of a SPEF's nets, in pF
proc spef_total {spef} {
    set handle [open $spef]
    set text [read $handle]
    close $handle
    if {![regexp {\n\*C_UNIT\s+1\s+PF} $text]} {
        stop "$spef is not in pF"
    }
    set total 0.0
    foreach {- value} [regexp -all -inline {\n\*D_NET \S+ (\S+)} $text] {
        set total [expr {$total + $value}]
    }
    return $total
}
set late_total [spef_total $late_spef]
set early_total [spef_total $early_spef]
item [expr {$fill_count == 0 || $late_total > $early_total ? "INFO" : "FAIL"}] fill_shapes $fill_count \
    [format "grounded for late paths (%.1f pF on all nets), removed for early paths (%.1f pF)" $late_total $early_total]

# Ground and coupling capacitance of each net of a SPEF, in pF, by net
# name, with the count of coupling entries
proc spef_couplings {spef} {
    set handle [open $spef]
    set text [read $handle]
    close $handle
    set chunks [split [string map [list "\n*D_NET " \x01] $text] \x01]
    set names {}
    foreach line [split [lindex $chunks 0] "\n"] {
        if {[scan $line {*%d %s} index name] == 2} {
            dict set names *$index $name
        }
    }
    set nets {}
    set entries 0
    foreach chunk [lrange $chunks 1 end] {
        set name [lindex [split $chunk " "] 0]
        set start [string first "\n*CAP\n" $chunk]
        set end [string first "\n*RES\n" $chunk $start]
        if {$end < 0} {
            set end [string first "\n*END" $chunk $start]
        }
        if {$start < 0 || $end < 0} {
            stop "$spef: net $name has no capacitance section"
        }
        set ground 0.0
        set coupling 0.0
        foreach line [split [string range $chunk [expr {$start + 6}] $end] "\n"] {
            set fields [split [string trim $line] " "]
            switch [llength $fields] {
                3 {
                    set ground [expr {$ground + [lindex $fields 2]}]
                }
                4 {
                    set coupling [expr {$coupling + [lindex $fields 3]}]
                    incr entries
                }
            }
        }
        if {[dict exists $names $name]} {
            set name [dict get $names $name]
        }
        dict set nets [string map {\\ {}} $name] [list $ground $coupling]
    }
    return [list $nets $entries]
}

if {$coupling_bound} {
    item INFO coupling_bound "${late_factor}/${early_factor}" \
        "couplings to signal nets at ${late_factor}x on late paths and ${early_factor}x on early paths, extracted down to $coupling_threshold fF"
    set supplies {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend supplies [$net getName]
        }
    }
    set probe ""
    foreach {side spef} [list late $late_spef early $early_spef] {
        lassign [spef_couplings $spef] nets($side) entries
        set supply_nets {}
        foreach supply $supplies {
            if {[dict exists $nets($side) $supply]} {
                lappend supply_nets $supply
            }
        }
        set coupling 0.0
        dict for {name figures} $nets($side) {
            set coupling [expr {$coupling + [lindex $figures 1]}]
            if {$side eq "late" && ($probe eq "" || [lindex $figures 1] > [lindex [dict get $nets(late) $probe] 1])} {
                set probe $name
            }
        }
        item [expr {$entries > 0 && $supply_nets eq {} ? "PASS" : "FAIL"}] ${side}_couplings $entries \
            [format "%.1f pF of coupling in %s%s" $coupling [file tail $spef] \
                [expr {$supply_nets eq {} ? "" : ", supply nets with parasitics of their own: $supply_nets"}]]
    }
    if {$probe eq "" || ![dict exists $nets(early) $probe]} {
        stop "no net in both SPEFs to see the coupling factors on"
    }
}

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
    stop "no clock in $sdc"
}
if {$coupling_bound} {
    read_spef -max -coupling_reduction_factor $late_factor $late_spef
    read_spef -min -coupling_reduction_factor $early_factor $early_spef

    # The timer must show the factors on the net with the most coupling:
    # its late wire capacitance rises above the SPEF's total and its early
    # one falls below, to the ground part plus the scaled coupling.
    lassign [dict get $nets(late) $probe] late_ground late_coupling
    lassign [dict get $nets(early) $probe] early_ground early_coupling
    set late_expected [expr {$late_ground + $late_factor * $late_coupling}]
    set early_expected [expr {$early_ground + $early_factor * $early_coupling}]
    set probe_net [get_nets -quiet $probe]
    if {[llength $probe_net] != 1} {
        stop "net $probe of the SPEFs not found by the timer"
    }
    sta::with_output_to_variable text {
        report_net -digits 6 $probe_net
    }
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> early_wire late_wire]} {
        stop "wire capacitance of $probe not understood: [string trim $text]"
    }
    if {$late_wire eq ""} {
        set late_wire $early_wire
    }
    set tolerance [expr {1e-5 + 0.005 * $late_expected}]
    set acting [expr {$late_coupling > 0 && $late_wire > $late_ground + $late_coupling && $early_wire < $early_ground + $early_coupling
        && abs($late_wire - $late_expected) <= $tolerance && abs($early_wire - $early_expected) <= $tolerance}]
    item [expr {$acting ? "PASS" : "FAIL"}] coupling_factors $probe \
        [format "wire %.4f pF late (nominal %.4f, expected %.4f), %.4f pF early (nominal %.4f, expected %.4f)" \
            $late_wire [expr {$late_ground + $late_coupling}] $late_expected \
            $early_wire [expr {$early_ground + $early_coupling}] $early_expected]
} else {
    read_spef -max $late_spef
    read_spef -min $early_spef
}

# Every net with a load or a wire must carry parasitics, so an unrouted net
# fails here rather than passing with zero wire. Outputs left open (adder
# carries, tie cells, unused SRAM read ports) have nothing to annotate.
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "parasitic annotation report not understood"
}
set open_outputs 0
set bare {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set net NULL
    if {[regexp {^(.+)/([^/]+)$} $name -> instance terminal]} {
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $instance]]
        }
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $terminal]}]
        if {$iterm eq "NULL"} {
            lappend bare $name
            continue
        }
        set net [$iterm getNet]
    } else {
        set port [$block findBTerm [string map {\\ {}} $name]]
        if {$port eq "NULL"} {
            lappend bare $name
            continue
        }
        set net [$port getNet]
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 && [$net getWire] eq "NULL")} {
        incr open_outputs
    } else {
        lappend bare $name
    }
}
if {$open_outputs + [llength $bare] != $unannotated} {
    stop "parasitic annotation report lists [expr {$open_outputs + [llength $bare]}] drivers, its count $unannotated"
}
item [expr {[llength $bare] ? "FAIL" : "PASS"}] unannotated_drivers [llength $bare] \
    [format "%s; %d open outputs without parasitics; %s and the kit's cut resistances" \
        [expr {[llength $bare] ? "first [lindex $bare 0]" : "none with a load or a wire"}] $open_outputs [file tail $rules]]

# Units of the block, by the first part of the instance name
proc unit {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[string first / $name] < 0} {
        return ports
    }
    set top [lindex [split $name ./] 0]
    if {$top in {u_smp_ctrl u_dec_ctrl u_hclk_mux}} {
        return controllers
    }
    return $top
}

file mkdir $scratch/reports
foreach {check side} {setup max hold min} {
    # Under the bound, setup is judged without common clock path credit:
    # launch and capture edges differ, and so can their aggressors. Hold
    # keeps the credit, both edges being the same.
    if {$coupling_bound} {
        set sta_crpr_enabled 1
        if {$check eq "setup"} {
            sta::with_output_to_variable text {
                report_worst_slack -max -digits 4
            }
            if {![regexp {worst slack(?: \S+)?\s+(-?[0-9.]+)} $text -> credited]} {
                item FAIL setup_credit_slack_ns - "worst slack with the credit not understood: [string trim $text]"
                continue
            }
            item INFO setup_credit_slack_ns [format %.3f $credited] "worst setup slack with common clock path credit, not judged"
            set sta_crpr_enabled 0
        }
    }
    sta::with_output_to_variable text {
        report_worst_slack -$side -digits 4
    }
    if {![regexp {worst slack(?: \S+)?\s+(-?[0-9.]+|-?INF)} $text -> worst] || ![string is double -strict $worst]} {
        item FAIL ${check}_wns_ns - "no $check path, or the worst slack not understood: [string trim $text]"
        continue
    }
    sta::with_output_to_variable text {
        report_tns -$side -digits 4
    }
    if {![regexp {tns(?: \S+)?\s+(-?[0-9.]+)} $text -> total]} {
        item FAIL ${check}_tns_ns - "total negative slack not understood: [string trim $text]"
        continue
    }

    # failing endpoints, each once at its worst slack
    set failing {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $end slack]
        if {$slack >= 0} continue
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        if {![dict exists $failing $name] || $slack < [lindex [dict get $failing $name] 0]} {
            dict set failing $name [list $slack [unit $pin]]
        }
    }
    set units {}
    set failing_total 0.0
    dict for {name found} $failing {
        lassign $found slack unit
        set failing_total [expr {$failing_total + $slack}]
        if {![dict exists $units $unit]} {
            dict set units $unit [list 0 $slack $name]
        }
        lassign [dict get $units $unit] count unit_slack unit_endpoint
        if {$slack < $unit_slack} {
            set unit_slack $slack
            set unit_endpoint $name
        }
        dict set units $unit [list [incr count] $unit_slack $unit_endpoint]
    }
    if {abs($failing_total - $total) > 0.001 + 1e-4 * abs($total)} {
        item FAIL ${check}_failing_endpoints [dict size $failing] \
            [format "their slacks sum to %.3f, the total negative slack is %.3f" $failing_total $total]
    }

    # worst paths, one per endpoint, for each path group
    set paths_file $scratch/reports/paths_${mode}_${corner}_$check.txt
    sta::with_output_to_variable paths {
        report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
    }
    set handle [open $paths_file w]
    puts $handle $paths
    close $handle
    if {![regexp {slack} $paths]} {
        item FAIL ${check}_paths - "no path in $paths_file"
    }

    set wns [expr {min($worst, 0.0)}]
    set credit ""
    if {$coupling_bound} {
        set credit [expr {$check eq "setup" ? ", common clock path credit off" : ", common clock path credit on"}]
    }
    item [expr {$worst < 0 ? "FAIL" : "PASS"}] ${check}_wns_ns [format %.3f $wns] \
        [format "worst slack %.3f, tns %.3f, %d failing endpoints, paths in %s%s" $worst $total [dict size $failing] $paths_file $credit]
    item INFO ${check}_tns_ns [format %.3f $total]
    item INFO ${check}_worst_slack_ns [format %.3f $worst]
    if {[dict size $failing]} {
        foreach unit {u_derotator u_slot_energy u_tracker u_slot_buffer u_decision controllers ports} {
            if {![dict exists $units $unit]} {
                dict set units $unit {0 0.0 -}
            }
        }
        foreach unit [lsort [dict keys $units]] {
            lassign [dict get $units $unit] count slack name
            item INFO ${check}_failing_endpoints $count \
                [expr {$count ? [format "%s, worst %.3f at %s" $unit $slack $name] : $unit}]
        }
    }
}
if {$coupling_bound} {
    set sta_crpr_enabled 1
}

finish
