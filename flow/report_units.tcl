# Setup endpoints within a margin of their clock on a checkpoint, at the
# slow corner, counted by the units that launch and capture them

source flow/settings.tcl
set previous $::env(CHECKPOINT)
set mode $::env(MODE)
set margin [expr {[info exists ::env(UNIT_MARGIN)] ? $::env(UNIT_MARGIN) : 0.0}]
set tree_built [expr {[string index $previous 0] >= 5}]
source flow/load.tcl

if {[string index $previous 0] >= 6} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set first [lindex [split $name ./] 0]
    return [expr {[string match u_* $first] ? $first : "top"}]
}

set counts {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set key "$clock_name [unit_of [get_property $path startpoint]] [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $counts $key]} {
        dict set counts $key [list 0 $slack [get_full_name [get_property $path endpoint]]]
    }
    lassign [dict get $counts $key] count worst example
    dict set counts $key [list [incr count] $worst $example]
}

set out [open $reports/${previous}_${mode}_units.txt w]
foreach channel [list stdout $out] {
    puts $channel [format "endpoints of $mode on $previous within %.3f ns of their clock, by launching and capturing unit" $margin]
    puts $channel [format "%-14s %-18s %-18s %6s %9s  %s" clock from to count worst_ns "worst endpoint"]
    dict for {key value} [lsort -real -stride 2 -index {1 1} $counts] {
        lassign $key clock from to
        lassign $value count worst example
        puts $channel [format "%-14s %-18s %-18s %6d %9.3f  %s" $clock $from $to $count $worst $example]
    }
}
close $out
