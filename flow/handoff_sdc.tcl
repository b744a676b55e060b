# Stand-alone hand-off constraints of one MODE at one CORNER (slow, fast)

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(HANDOFF_SDC_OUT)
set reference_file $::env(HANDOFF_REFERENCE)
set spef $::env(HANDOFF_SPEF)
set def $::env(HANDOFF_DEF)
set flow_sdc [expr {[info exists ::env(HANDOFF_FLOW_SDC)] ? $::env(HANDOFF_FLOW_SDC) : [dict get $mode_sdcs $mode]}]

switch $corner {
    slow {
        set libs $slow_libs
        set corner_name ss_100C_1v60
    }
    fast {
        set libs $fast_libs
        set corner_name ff_n40C_1v95
    }
    default {
        error "no corner $corner"
    }
}

# The final layout with the flow's constraints, timed in OpenROAD as sign-off
# times it. In the router the helper falls back to procs that measure test_clk
# otherwise (0 ns in func, where OpenROAD gives 4.8 ns).
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $libs {
    read_liberty $lib
}
read_liberty $sram_lib
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc $flow_sdc

# the project's own timing, worst slack by endpoint clock
set reference [open $reference_file w]
foreach side {max min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    dict for {name slack} $worst {
        puts $reference [format "%s %s %.4f" [expr {$side eq "max" ? "setup" : "hold"}] $name $slack]
    }
}

# check_setup of the flow's SDC, by kind, for the read-back to equal
foreach kind {no_input_delay no_output_delay unconstrained_endpoints multiple_clock no_clock loops generated_clocks} {
    set listing $reference_file.$kind
    check_setup -verbose -$kind > $listing
    set handle [open $listing]
    set count [llength [lsearch -all [split [read $handle] "\n"] "  *"]]
    close $handle
    file delete $listing
    puts $reference "check $kind $count"
}

# The SDC is written again with no source: the common file inlined, port
# groups and references resolved, and every comment and exception reason
# kept. Its text is read as whole commands, each with the comment block
# above it, and a sourced sibling file in its place without its title line.
proc sdc_items {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set items {}
    set comments {}
    set command ""
    set first 1
    foreach line $lines {
        if {$command eq ""} {
            if {[string match "#*" [string trim $line]]} {
                if {!$first} {
                    lappend comments [string trim $line]
                }
                set first 0
                continue
            }
            set first 0
            if {[string trim $line] eq ""} {
                if {[llength $comments]} {
                    lappend items [list comment $comments]
                    set comments {}
                }
                lappend items [list blank {}]
                continue
            }
        }
        append command $line "\n"
        if {![info complete $command] || [string match {*\\} $line]} {
            continue
        }
        set command [string trim [regsub -all {\\\n\s*} $command " "]]
        if {[regexp {^source \[file join \[file dirname \[info script\]\] ([^\[\]]+)\]$} $command -> sibling]} {
            lappend items [list comment [concat $comments [list "# common to the three modes"]]]
            lappend items {*}[sdc_items [file join [file dirname $file] {*}$sibling]]
        } else {
            lappend items [list command $command $comments]
        }
        set comments {}
        set command ""
    }
    if {[llength $comments]} {
        lappend items [list comment $comments]
    }
    return $items
}

# Port groups merge into one query where every part is a port query.
proc merge_ports {parts} {
    set patterns {}
    foreach part $parts {
        if {![regexp {^\[get_ports (\{[^\}]*\}|[^\s\[\]]+)\]$} $part -> names]} {
            return ""
        }
        lappend patterns {*}[lindex $names 0]
    }
    return "\[get_ports {[join $patterns " "]}\]"
}

proc substitute {text} {
    set result ""
    while {[regexp -indices {\$(\w+)} $text where name]} {
        set variable [string range $text {*}$name]
        if {![dict exists $::values $variable]} {
            error "$::flow_sdc: \$$variable has no value to write in its place"
        }
        append result [string range $text 0 [lindex $where 0]-1] [dict get $::values $variable]
        set text [string range $text [lindex $where 1]+1 end]
    }
    return "$result$text"
}

# The mean register arrival of a clock, early and late. The flow's SDC times
# a port against the early or late arrival at its reference register, so the
# mean is spread by that register's own difference between the two, which
# the 5% derate makes.
proc early_late_mean {clock} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        return {0.0 0.0}
    }
    set mean [mean_clock_arrival $clock]
    set listing $::reference_file.arrival
    sta::redirect_file_begin $listing
    report_arrival -digits 6 [lindex $words $at+1]
    sta::redirect_file_end
    set handle [open $listing]
    set text [read $handle]
    close $handle
    file delete $listing
    if {![regexp "\\([get_name [get_clocks $clock]] \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising arrival of $clock at its reference register: $text"
    }
    set half [expr {($late - $early) / 2}]
    return [list [expr {$mean - $half}] [expr {$mean + $half}]]
}

# A port delay with a reference clock: the delay counts from the ideal edge
# plus the mean arrival, later for an input and earlier for an output. An
# input takes the late mean in -max and the early one in -min, as its
# reference register did. An output takes the mean itself, because the timer
# credits the clock path that the launching register shares with the
# reference register (reconvergence pessimism removal).
proc resolve_port_delay {command} {
    if {![regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max|-min) (\S+) (.+)$} $command -> verb variable side delay ports]} {
        error "$::flow_sdc: no rule for: $command"
    }
    if {![dict exists $::references $variable]} {
        error "$::flow_sdc: \$$variable is no reference clock"
    }
    lassign [dict get $::references $variable] clock early late
    set sign [expr {$verb eq "set_input_delay" ? 1 : -1}]
    if {$verb eq "set_output_delay"} {
        set arrival [expr {($early + $late) / 2}]
    } else {
        set arrival [expr {$side eq "-max" ? $late : $early}]
    }
    set value [format %.3f [expr {$delay + $sign * $arrival}]]
    # A generated clock's edge would otherwise come with its own source
    # latency, which the mean arrival already holds.
    set included [expr {[get_property [get_clocks $clock] is_generated] ? " -source_latency_included" : ""}]
    return "$verb -clock $clock$included $side $value [substitute $ports]"
}

set values {}
set references {}
set arrivals {}
set notes {}
set lines {}
set index 0
set items [sdc_items $flow_sdc]
foreach item $items {
    lassign $item kind text comments
    set next [lindex $items [incr index]]
    switch $kind {
        blank {
            lappend lines ""
            continue
        }
        comment {
            lappend lines {*}$text
            continue
        }
    }
    set command $text

    # the helper and the tree switch
    if {[regexp {^source (\S+)$} $command -> path]} {
        if {[file normalize $path] ne [file normalize /opt/signoff/sdc.tcl]} {
            error "$flow_sdc: sources $path"
        }
        continue
    }
    if {[string match "if *" $command]} {
        if {[string match "*info exists ::clock_tree_built*" $command]} {
            continue
        }
        if {[regexp {^if \{\$::clock_tree_built\} \{\s*(set_propagated_clock \[all_clocks\])\s*\}$} $command -> body]} {
            lappend lines "# the clock tree is built" $body
            continue
        }
        error "$flow_sdc: no rule for: $command"
    }

    # variables, written out where they are used
    if {[regexp {^set (\w+) (.+)$} $command -> variable value]} {
        if {[regexp {^\[at_mean_arrival (\w+)\]$} $value -> clock]} {
            lappend lines {*}$comments
            set arrival [early_late_mean $clock]
            dict set references $variable [list $clock {*}$arrival]
            dict set arrivals $clock $arrival
            continue
        }
        if {[regexp {^\[concat (.+)\]$} $value -> inner]} {
            set parts [lmap part [regexp -all -inline {\$\w+|\[[^\[\]]*(?:\[[^\[\]]*\][^\[\]]*)*\]} $inner] {substitute $part}]
            set merged [merge_ports $parts]
            dict set values $variable [expr {$merged ne "" ? $merged : "\[concat [join $parts " "]\]"}]
        } elseif {[regexp {^\[get_\w+ .*\]$} $value]} {
            dict set values $variable $value
        } else {
            error "$flow_sdc: no rule for: $command"
        }
        # The comment of one variable goes above the command that uses it,
        # and a label over a group of them is dropped with the group.
        set group [expr {[lindex $next 0] eq "command" && [string match "set *" [lindex $next 1]]}]
        if {[llength $comments] && !($group && ![llength [lindex $next 2]])} {
            dict set notes $variable $comments
        }
        continue
    }

    lappend lines {*}$comments
    foreach {- variable} [regexp -all -inline {\$(\w+)} $command] {
        if {[dict exists $notes $variable]} {
            lappend lines {*}[dict get $notes $variable]
            dict unset notes $variable
        }
    }
    if {[string first "{*}" $command] >= 0} {
        lappend lines [resolve_port_delay $command]
    } else {
        lappend lines [substitute $command]
    }
}

if {[dict size $notes]} {
    error "$flow_sdc: the comments of [dict keys $notes] are left with no command"
}

# runs of blank lines shrink to one
set text {}
set previous ""
foreach line $lines {
    if {$line eq "" && $previous eq ""} continue
    lappend text $line
    set previous $line
}
set body [string trim [join $text "\n"]]
foreach line [split $body "\n"] {
    if {[string match "#*" $line]} continue
    if {[regexp {^source\M|[$]|\{\*\}|at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
        error "$flow_sdc: the hand-off constraints would keep: $line"
    }
}

set handle [open $out w]
puts $handle "# ppmr_rx constraints, $mode mode, $corner_name"
puts $handle "# Generated by flow/handoff_sdc.tcl from [file tail $flow_sdc] and the final layout"
puts $handle "# ([file rootname [file tail $def]]) with its $corner_name parasitics. Do not edit."
puts $handle "#"
puts $handle "# Port delays count from the ideal clock edge at the block's ports. Each"
puts $handle "# includes the mean clock arrival at the block's registers at this corner:"
puts $handle "# the late mean in input -max delays, the early mean in input -min delays"
puts $handle "# and the mean between them in output delays. The file holds for this"
puts $handle "# corner only. Paths through the SRAMs rest on their typical-only view"
puts $handle "# with a 10% derate, so their slacks are estimates."
dict for {clock arrival} $arrivals {
    lassign $arrival early late
    puts $handle [format "#   %-12s early %.3f ns  mean %.3f ns  late %.3f ns" $clock $early [expr {($early + $late) / 2}] $late]
    puts $reference [format "arrival %s %.4f %.4f" $clock $early $late]
}
puts $handle ""
puts $handle $body
close $handle
close $reference
puts "handoff sdc: $out"
