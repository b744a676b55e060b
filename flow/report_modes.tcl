# Timing of one mode on a checkpoint, at the slow corner

source flow/settings.tcl
set previous $::env(CHECKPOINT)
set mode $::env(MODE)
set tree_built [expr {[string index $previous 0] >= 5}]
source flow/load.tcl

if {[string index $previous 0] >= 6} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set prefix $reports/${previous}_$mode
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $prefix.hold.txt
check_setup -verbose > $prefix.check_setup.txt
report_clock_properties > $prefix.clocks.txt
report_clock_latency > $prefix.latency.txt

set summary [open $prefix.summary.txt w]
foreach side {max min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    dict for {name slack} $worst {
        puts $summary [format "%s %s worst_slack_ns %.3f" [expr {$side eq "max" ? "setup" : "hold"}] $name $slack]
    }
}
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack_cmd max]]"
puts $summary "hold_tns_ns [format %.3f [sta::total_negative_slack_cmd min]]"
close $summary
puts "mode $mode on $previous:"
puts [exec cat $prefix.summary.txt]
