# Clock tree stages of the functional mode at one corner, on a routed checkpoint

source flow/settings.tcl
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "build/pnr/8_eco.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
set parasitics none

set lines {}
set failures 0
proc say {text} {
    lappend ::lines $text
    puts $text
}
proc fail {reason} {
    say "FAIL $reason"
    incr ::failures
}
proc finish {} {
    set verdict [expr {$::failures ? "FAIL" : "PASS"}]
    say "clock stages $::corner: $verdict ($::failures failed) on $::checkpoint, parasitics from $::parasitics"
    if {[info exists ::env(REPORT)]} {
        file mkdir [file dirname $::env(REPORT)]
        set handle [open $::env(REPORT) w]
        puts $handle [join $::lines "\n"]
        close $handle
    }
    exit [expr {$::failures ? 1 : 0}]
}
proc stop {reason} {
    fail $reason
    finish
}

# views of the corner
switch $corner {
    slow {
        set libs $slow_libs
        set library sky130_fd_sc_hd__ss_100C_1v60
        set corner_name ss_100C_1v60
    }
    fast {
        set libs $fast_libs
        set library sky130_fd_sc_hd__ff_n40C_1v95
        set corner_name ff_n40C_1v95
    }
    typical {
        set libs [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]
        set library sky130_fd_sc_hd__tt_025C_1v80
        set corner_name tt_025C_1v80
    }
    default {
        stop "no corner '$corner' (slow, fast or typical)"
    }
}
foreach file [concat $libs [list $sram_lib $checkpoint $func_sdc]] {
    if {![file readable $file]} {
        stop "missing $file"
    }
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
read_db $checkpoint

# functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# sign-off parasitics only
# Our own extraction is not a stand-in here, because the stage figures are
# compared with sign-off's.
if {$spef_dir eq ""} {
    stop "SPEF_DIR is not set"
}
set spef [lindex [glob -nocomplain $spef_dir/parasitics/$corner_name.spef $spef_dir/$corner_name.spef] 0]
if {$spef eq ""} {
    stop "no $corner_name.spef in $spef_dir"
}
read_spef $spef
set parasitics $spef
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
    stop "parasitic annotation report not understood"
}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+/\S+)\s*$} $line -> name]} {
        dict set unannotated $name 1
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

proc arrival {pin side edge} {
    if {$pin eq ""} {
        return ""
    }
    set value [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}
proc slew {pin edge} {
    set value [get_property $pin slew_max_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}
proc number {value {digits 3}} {
    if {$value eq ""} {
        return -
    }
    format %.${digits}f $value
}
proc difference {late early} {
    expr {$late eq "" || $early eq "" ? "" : $late - $early}
}
proc flip {edge} {
    expr {$edge eq "rise" ? "fall" : "rise"}
}

# cell classes
proc master_of {pin} {
    get_property [get_cells -of_objects $pin] ref_name
}
proc is_buffer {master} {
    regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master
}
proc is_inverter {master} {
    regexp {__(clk)?inv} $master
}
proc is_gate {master} {
    regexp {__s?dlclkp} $master
}
proc load_kind {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[[sta::sta_to_db_inst $cell] getMaster] ne "NULL" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        return sram
    }
    if {[is_gate $master]} {
        return [expr {[get_property $pin lib_pin_name] eq "CLK" ? "gate" : "other"}]
    }
    if {[is_buffer $master]} {
        return buffer
    }
    if {[dict exists $::registers [get_full_name $cell]]} {
        return register
    }
    return other
}
proc clock_input {cell} {
    set master [get_property $cell ref_name]
    if {[is_gate $master]} {
        return [get_pins [get_full_name $cell]/CLK]
    }
    return [get_pins [get_full_name $cell]/A]
}

# Routed length by layer, from the net's dbWire. Each point adds its
# distance from the previous point on the decoder's current layer; a via
# keeps the point and changes the layer.
set lengths {}
proc wire_length {net} {
    set name [get_full_name $net]
    if {[dict exists $::lengths $name]} {
        return [dict get $::lengths $name]
    }
    set by_layer {}
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous ""
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set previous ""
            } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$previous ne ""} {
                    set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                    dict incr by_layer [[$decoder getLayer] getName] $step
                }
                set previous $point
            }
        }
    }
    set total 0
    dict for {layer length} $by_layer {
        incr total $length
    }
    set result [list [expr {$total / double($::dbu)}] [dict map {layer length} $by_layer {expr {$length / double($::dbu)}}]]
    dict set ::lengths $name $result
    return $result
}
set layers {li1 met1 met2 met3 met4 met5}
proc layer_columns {length} {
    lassign $length total by_layer
    set columns [format %7.1f $total]
    foreach layer $::layers {
        append columns [format " %6.1f" [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0}]]
    }
    return $columns
}
proc layer_share {length layer} {
    lassign $length total by_layer
    if {$total <= 0 || ![dict exists $by_layer $layer]} {
        return 0.0
    }
    expr {[dict get $by_layer $layer] / $total}
}

proc pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    expr {$net eq "NULL" ? "" : $net}
}
proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return ""
}
proc net_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    return $loads
}

# Measure one stage: the driver's clock input and output, and its net.
# Edge is the output's edge for the clock's rising edge.
proc measure_stage {input output edge} {
    set master [master_of $output]
    set input_edge [expr {[is_inverter $master] ? [flip $edge] : $edge}]
    set net [pin_net $output]
    set input_arrival [arrival $input max $input_edge]
    set output_arrival [arrival $output max $edge]
    set kinds [dict create register 0 gate 0 buffer 0 sram 0 other 0]
    set worst ""
    foreach load [net_loads $net] {
        dict incr kinds [load_kind $load]
        set wire [difference [arrival $load max $edge] $output_arrival]
        if {$wire ne "" && ($worst eq "" || $wire > [lindex $worst 0])} {
            set worst [list $wire $load]
        }
    }
    set loads [tcl::mathop::+ {*}[dict values $kinds]]
    set stage [dict create net $net input $input output $output master [string map {sky130_fd_sc_hd__ {}} $master] \
        input_arrival $input_arrival input_slew [slew $input $input_edge] output_arrival $output_arrival \
        delay [difference $output_arrival $input_arrival] output_slew [slew $output $edge] \
        loads $loads kinds $kinds length [wire_length $net] capacitance [expr {1000.0 * [get_property $net capacitance]}] \
        worst_wire "" worst_load "" worst_arrival "" worst_slew ""]
    if {$worst ne ""} {
        lassign $worst wire load
        dict set stage worst_wire $wire
        dict set stage worst_load [get_full_name $load]
        dict set stage worst_arrival [arrival $load max $edge]
        dict set stage worst_slew [slew $load $edge]
    }
    # A driver without loads has neither wire nor parasitics.
    if {$loads == 0} {
        return $stage
    }
    if {[dict exists $::unannotated [get_full_name $output]]} {
        fail "no parasitics on [get_full_name $net] (driver [get_full_name $output])"
    }
    if {[lindex [dict get $stage length] 0] <= 0} {
        fail "no routed wire on [get_full_name $net]"
    }
    return $stage
}
proc kind_text {kinds} {
    set parts {}
    foreach {kind short} {register r gate g buffer b sram m other o} {
        if {[dict get $kinds $kind]} {
            lappend parts "[dict get $kinds $kind]$short"
        }
    }
    join $parts " "
}

# domains: clock, controller output or test multiplexer, clocks on its source path
set domains {
    smp_clk_gen u_smp_ctrl.u_out_gate {smp_clk smp_clk_gen}
    dec_clk_gen u_dec_ctrl.u_out_gate {dec_clk dec_clk_gen}
    hclk u_hclk_mux.u_cell {hclk}
}
foreach {clock root sources} $domains {
    if {[llength [get_clocks -quiet $clock]] != 1} {
        stop "clock $clock is not defined"
    }
    if {[llength [get_cells -quiet $root]] != 1} {
        stop "no cell $root"
    }
}

# The input of a root or controller cell on the domain's source path is the
# one that carries one of its clocks, the latest where several do.
proc source_input {cell sources} {
    set best ""
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        set carried 0
        foreach clock $clocks {
            if {$clock in $sources} {
                set carried 1
            }
        }
        if {!$carried} continue
        set value [arrival $pin max rise]
        if {$best eq "" || ($value ne "" && $value > [lindex $best 1])} {
            set best [list $pin $value]
        }
    }
    return [lindex $best 0]
}

say "Clock tree stages, func mode, corner $corner_name"
say "checkpoint $checkpoint"
say "parasitics $spef ($unannotated_count drivers without parasitics in the design)"
say "constraints $func_sdc with the tree built, propagated clocks"
say "Times in ns, capacitance in fF (total net capacitance from the SPEF), lengths in um from each net's dbWire."
say "SRAM pin capacitance comes from the kit's typical-only SRAM view, so SRAM loads are estimates at this corner."
say "Arrivals are late (max) arrivals of the edge that the clock's rising edge makes at that pin."
say ""

# stages below each root, breadth first
set stages {}
set open_outputs {}
foreach {clock root sources} $domains {
    set root_cell [get_cells $root]
    set root_output [get_pins -of_objects $root_cell -filter "direction==output"]
    set root_input [source_input $root_cell $sources]
    if {$root_input eq ""} {
        fail "no input of $root carries [join $sources {, }]"
        continue
    }
    set front [list [list $root_input $root_output rise]]
    for {set depth 0} {[llength $front] && $depth < 64} {incr depth} {
        set next {}
        foreach entry $front {
            lassign $entry input output edge
            set stage [measure_stage $input $output $edge]
            dict set stage depth $depth
            dict set stage domain $clock
            lappend stages $stage
            foreach load [net_loads [dict get $stage net]] {
                set kind [load_kind $load]
                if {$kind ni {buffer gate}} continue
                set cell [get_cells -of_objects $load]
                set load_output [get_pins -quiet -of_objects $cell -filter "direction==output"]
                if {[llength $load_output] != 1 || [pin_net $load_output] eq ""} {
                    dict lappend open_outputs $clock [get_full_name $cell]
                    continue
                }
                set load_edge [expr {[is_inverter [get_property $cell ref_name]] ? [flip $edge] : $edge}]
                lappend next [list $load $load_output $load_edge]
            }
        }
        set front $next
    }
}

# 1. every stage
set stage_header [format "%-5s %-44s %-14s %7s %6s %7s %6s %6s %5s %-14s %7s %6s %6s %6s %6s %6s %6s %7s %7s %6s %-s" \
    depth driver cell in_arr in_sl out_arr delay out_sl loads kinds len_um li1 met1 met2 met3 met4 met5 cap_fF wire_dl load_sl "latest load (arrival)"]
foreach {clock root sources} $domains {
    say "1. Stages of $clock below $root"
    say $stage_header
    set count 0
    foreach stage [lsort -command {apply {{a b} {
            set order [expr {[dict get $a depth] - [dict get $b depth]}]
            expr {$order ? $order : [string compare [get_full_name [dict get $a output]] [get_full_name [dict get $b output]]]}
        }}} [lmap stage $stages {expr {[dict get $stage domain] eq $clock ? $stage : [continue]}}]] {
        say [format "%-5d %-44s %-14s %7s %6s %7s %6s %6s %5d %-14s %s %7s %7s %6s %-s" \
            [dict get $stage depth] [get_full_name [get_cells -of_objects [dict get $stage output]]] [dict get $stage master] \
            [number [dict get $stage input_arrival]] [number [dict get $stage input_slew]] [number [dict get $stage output_arrival]] \
            [number [dict get $stage delay]] [number [dict get $stage output_slew]] [dict get $stage loads] [kind_text [dict get $stage kinds]] \
            [layer_columns [dict get $stage length]] [number [dict get $stage capacitance] 1] [number [dict get $stage worst_wire]] \
            [number [dict get $stage worst_slew]] "[dict get $stage worst_load] ([number [dict get $stage worst_arrival]])"]
        incr count
    }
    say "$count stages; kinds: r registers, g clock gates, b buffers and delay cells, m SRAM clock pins, o other"
    set idle [lmap stage $stages {expr {[dict get $stage domain] eq $clock && [dict get $stage loads] == 0 ? [get_full_name [get_cells -of_objects [dict get $stage output]]] : [continue]}}]
    say "[llength $idle] stages drive no load[expr {[llength $idle] ? ": [join $idle {, }]" : ""}]"
    set open [expr {[dict exists $open_outputs $clock] ? [lsort -unique [dict get $open_outputs $clock]] : {}}]
    say "[llength $open] cells on the tree have an unconnected output[expr {[llength $open] ? ": [join $open {, }]" : ""}]"
    say ""
}

# clock nets with loads, for the coupling table
if {[info exists ::env(CLOCK_NETS)]} {
    file mkdir [file dirname $::env(CLOCK_NETS)]
    set handle [open $::env(CLOCK_NETS) w]
    foreach stage $stages {
        if {[dict get $stage loads] == 0} continue
        set driver [get_cells -of_objects [dict get $stage output]]
        puts $handle [string map {\\ {}} [join [list [dict get $stage domain] [get_full_name [dict get $stage net]] \
            [get_full_name $driver] [dict get $stage master]] " "]]
    }
    close $handle
}

# Path of a sink back to the domain's clock port: the port and the pins
# from there on.
proc source_path {pin sources} {
    set path [list $pin]
    set port ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [pin_net $pin]
        if {$net eq ""} break
        set driver [net_driver $net]
        if {$driver eq ""} {
            set port [lindex [get_ports -quiet -of_objects $net] 0]
            break
        }
        lappend path $driver
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[is_buffer $master] || [is_gate $master]} {
            set pin [clock_input $cell]
        } else {
            set pin [source_input $cell $sources]
            if {$pin eq ""} break
        }
        lappend path $pin
    }
    return [list $port [lreverse $path]]
}

# One line per cell of a path: its clock input, output and output net.
proc path_table {port path} {
    if {$port eq ""} {
        fail "path to [get_full_name [lindex $path end]] does not reach a clock port"
    }
    say "   (wire_dl: from the cell's output to the next pin on the path)"
    say [format "   %-44s %-14s %7s %6s %7s %6s %6s %5s %7s %6s %6s %7s %6s" \
        cell type in_arr in_sl out_arr delay out_sl loads len_um met3 met4 cap_fF wire_dl]
    set edge rise
    set cells 0
    if {$port ne ""} {
        set net [get_nets -of_objects $port]
        set length [wire_length $net]
        say [format "   %-44s %-14s %7s %6s %7s %6s %6s %5d %7.1f %6.1f %6.1f %7.1f %6s" \
            [get_full_name $port] port - - [number [arrival $port max rise]] - [number [slew $port rise]] \
            [llength [net_loads $net]] [lindex $length 0] [expr {[layer_share $length met3] * [lindex $length 0]}] \
            [expr {[layer_share $length met4] * [lindex $length 0]}] [expr {1000.0 * [get_property $net capacitance]}] \
            [number [difference [arrival [lindex $path 0] max rise] [arrival $port max rise]]]]
    }
    set index 0
    foreach item $path {
        set next [lindex $path [incr index]]
        if {[get_property $item direction] eq "input"} {
            set input $item
            continue
        }
        set master [master_of $item]
        if {[is_inverter $master]} {
            set edge [flip $edge]
        }
        set stage [measure_stage $input $item $edge]
        set length [dict get $stage length]
        say [format "   %-44s %-14s %7s %6s %7s %6s %6s %5d %7.1f %6.1f %6.1f %7.1f %6s" \
            [get_full_name [get_cells -of_objects $item]] [dict get $stage master] \
            [number [dict get $stage input_arrival]] [number [dict get $stage input_slew]] \
            [number [dict get $stage output_arrival]] [number [dict get $stage delay]] [number [dict get $stage output_slew]] \
            [dict get $stage loads] [lindex $length 0] [expr {[layer_share $length met3] * [lindex $length 0]}] \
            [expr {[layer_share $length met4] * [lindex $length 0]}] [number [dict get $stage capacitance] 1] \
            [number [difference [arrival $next max $edge] [dict get $stage output_arrival]]]]
        incr cells
    }
    set sink [lindex $path end]
    say [format "   %-44s %-14s %7s %6s" [get_full_name $sink] sink [number [arrival $sink max $edge]] [number [slew $sink $edge]]]
    return $cells
}

# 2. controller paths
foreach {clock root sources} [lrange $domains 0 5] {
    say "2. Controller path of $clock, clock pin to $root"
    set root_output [get_pins -of_objects [get_cells $root] -filter "direction==output"]
    set root_input [source_input [get_cells $root] $sources]
    path_table {*}[source_path $root_input $sources]
    set stage [measure_stage $root_input $root_output rise]
    say [format "   %-44s %-14s %7s %6s %7s %6s %6s %5d %7.1f   controller output, net %s" \
        $root [dict get $stage master] [number [dict get $stage input_arrival]] [number [dict get $stage input_slew]] \
        [number [dict get $stage output_arrival]] [number [dict get $stage delay]] [number [dict get $stage output_slew]] \
        [dict get $stage loads] [lindex [dict get $stage length] 0] [get_full_name [dict get $stage net]]]
    say ""
}

# sinks of each domain, apart from the controllers' own flops
set controller_cells {u_smp_ctrl.* u_dec_ctrl.*}
set domain_sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set apart 0
    foreach pattern $controller_cells {
        if {[string match $pattern $cell]} {
            set apart 1
        }
    }
    if {$apart} continue
    foreach clock [get_property $pin clocks] {
        dict lappend domain_sinks [get_name $clock] $pin
    }
}

# 3. latest register and SRAM clock pin of each domain
set path_counts {}
foreach {clock root sources} $domains {
    if {![dict exists $domain_sinks $clock]} {
        fail "no clock pin on $clock"
        continue
    }
    set latest_register ""
    set latest_macro ""
    foreach pin [dict get $domain_sinks $clock] {
        set value [arrival $pin max rise]
        if {$value eq ""} {
            fail "no arrival at [get_full_name $pin]"
            continue
        }
        set is_macro [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
        set name [expr {$is_macro ? "latest_macro" : "latest_register"}]
        if {[set $name] eq "" || $value > [lindex [set $name] 1]} {
            set $name [list $pin $value]
        }
    }
    foreach {name what} {latest_register "register clock pin" latest_macro "SRAM clock pin"} {
        if {[set $name] eq ""} {
            say "3. $clock: no $what"
            say ""
            continue
        }
        set sink [lindex [set $name] 0]
        say [format "3. %s, path to the latest %s %s at %.3f ns" $clock $what [get_full_name $sink] [lindex [set $name] 1]]
        set cells [path_table {*}[source_path $sink $sources]]
        say "   $cells cells from the clock pin"
        say ""
        dict set path_counts "$clock $what" $cells
    }
}

# Least squares line y = a + b x, with the rms and largest residual.
proc fit {xs ys} {
    set n [llength $xs]
    if {$n < 2} {
        return [list $n "" "" "" ""]
    }
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / double($n)}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / double($n)}]
    set sxx 0.0
    set sxy 0.0
    foreach x $xs y $ys {
        set sxx [expr {$sxx + ($x - $mean_x) ** 2}]
        set sxy [expr {$sxy + ($x - $mean_x) * ($y - $mean_y)}]
    }
    if {$sxx == 0} {
        return [list $n "" "" "" ""]
    }
    set slope [expr {$sxy / $sxx}]
    set offset [expr {$mean_y - $slope * $mean_x}]
    set squares 0.0
    set largest 0.0
    foreach x $xs y $ys {
        set residual [expr {$y - $offset - $slope * $x}]
        set squares [expr {$squares + $residual ** 2}]
        set largest [expr {max($largest, abs($residual))}]
    }
    return [list $n $offset $slope [expr {sqrt($squares / $n)}] $largest]
}
proc fit_line {label xs ys unit} {
    lassign [fit $xs $ys] n offset slope rms largest
    if {$offset eq ""} {
        say [format "   %-34s n %3d  too few points or no spread, no fit" $label $n]
        return
    }
    say [format "   %-34s n %3d  delay = %.4f + %.6f x (ns per %s)  rms %.4f  max residual %.4f" \
        $label $n $offset $slope $unit $rms $largest]
}

# 4. stage delay against the driven net
say "4. Stage delay against the driven net, all domains, corner $corner_name"
foreach type {clkbuf_16 clkbuf_8 clkbuf_4 sdlclkp_4} {
    set chosen [lmap stage $stages {expr {[dict get $stage master] eq $type && [dict get $stage delay] ne "" ? $stage : [continue]}}]
    set delays [lmap stage $chosen {dict get $stage delay}]
    set lengths_um [lmap stage $chosen {lindex [dict get $stage length] 0}]
    set caps [lmap stage $chosen {dict get $stage capacitance}]
    set slews [lmap stage $chosen {dict get $stage input_slew}]
    say "   $type: [llength $chosen] stages, length [number [expr {[llength $chosen] ? [tcl::mathfunc::min {*}$lengths_um] : ""}] 0] to [number [expr {[llength $chosen] ? [tcl::mathfunc::max {*}$lengths_um] : ""}] 0] um, input slew [number [expr {[llength $chosen] ? [tcl::mathfunc::min {*}$slews] : ""}]] to [number [expr {[llength $chosen] ? [tcl::mathfunc::max {*}$slews] : ""}]] ns"
    fit_line "$type against length" $lengths_um $delays um
    fit_line "$type against capacitance" $caps $delays fF
}
say ""

# Reach of a clkbuf_16 stage with a sharp input, on nets that run mostly on
# one layer. A solution beyond the longest measured net is an extrapolation
# and is marked as one.
set reach_delay 0.45
set reach_slew 0.15
set reach_points 4
say [format "4b. clkbuf_16 reach: length at a stage delay of %.2f ns, input slew under %.2f ns" $reach_delay $reach_slew]
foreach layer {met4 met3} {
    set chosen [lmap stage $stages {
        expr {[dict get $stage master] eq "clkbuf_16" && [dict get $stage input_slew] ne "" && [dict get $stage input_slew] < $reach_slew &&
              [layer_share [dict get $stage length] $layer] > 0.5 ? $stage : [continue]}
    }]
    say "   nets mostly (over half the length) on $layer: [llength $chosen]"
    foreach stage [lsort -real -index 1 [lmap stage $chosen {list $stage [lindex [dict get $stage length] 0]}]] {
        set stage [lindex $stage 0]
        say [format "     %-44s len %7.1f (%s %.0f%%) cap %6.1f in_sl %s delay %s" \
            [get_full_name [get_cells -of_objects [dict get $stage output]]] [lindex [dict get $stage length] 0] $layer \
            [expr {100 * [layer_share [dict get $stage length] $layer]}] [dict get $stage capacitance] \
            [number [dict get $stage input_slew]] [number [dict get $stage delay]]]
    }
    set lengths_um [lmap stage $chosen {lindex [dict get $stage length] 0}]
    set delays [lmap stage $chosen {dict get $stage delay}]
    lassign [fit $lengths_um $delays] n offset slope rms largest
    if {$n < $reach_points || $offset eq ""} {
        say "   $layer: too few nets ($n, at least $reach_points wanted) for a reach figure"
        continue
    }
    fit_line "clkbuf_16 on $layer" $lengths_um $delays um
    if {$slope <= 0} {
        say "   $layer: delay does not grow with length over these nets, no reach figure"
        continue
    }
    set reach [expr {($reach_delay - $offset) / $slope}]
    set longest [tcl::mathfunc::max {*}$lengths_um]
    set note [expr {$reach > $longest ? [format "extrapolated beyond the longest measured net (%.0f um)" $longest] : [format "within the measured range (longest %.0f um)" $longest]}]
    say [format "   %s: %.2f ns at %.0f um, %s" $layer $reach_delay $reach $note]
}
say ""

# 5. the controllers' own flops
say "5. Controller sequencer flops, rising clock edge at the pin (late and early)"
say [format "   %-46s %-9s %-9s %-24s %-32s %7s %7s %6s" flop cell clocks "clock net" driver late early slew]
foreach pattern $controller_cells {
    set found 0
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match $pattern [get_full_name $cell]]} continue
        set net [get_nets -of_objects $pin]
        set driver [net_driver $net]
        set driver_text [expr {$driver eq "" ? "[get_full_name [lindex [get_ports -quiet -of_objects $net] 0]] (port)" : "[get_full_name [get_cells -of_objects $driver]] [string map {sky130_fd_sc_hd__ {}} [master_of $driver]]"}]
        say [format "   %-46s %-9s %-9s %-24s %-32s %7s %7s %6s" \
            [get_full_name $pin] [string map {sky130_fd_sc_hd__ {}} [get_property $cell ref_name]] \
            [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,] [get_full_name $net] $driver_text \
            [number [arrival $pin max rise]] [number [arrival $pin min rise]] [number [slew $pin rise]]]
        if {$found == 0} {
            set first $pin
        }
        incr found
    }
    if {$found == 0} {
        fail "no register in $pattern"
        continue
    }
    say "   clock path of [get_full_name $first]"
    path_table {*}[source_path $first [lmap clock [get_property $first clocks] {get_name $clock}]]
}
say ""

say "Summary"
dict for {key cells} $path_counts {
    say "   $key: $cells cells from the clock pin"
}
finish
