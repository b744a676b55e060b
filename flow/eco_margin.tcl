# Release 2.3: clock-tree margins and crosstalk hold on the routed release
# 2.2 database, a cell ECO with every other wire held

source flow/settings.tcl
source [expr {[info exists ::env(ECO_SETTINGS)] ? $::env(ECO_SETTINGS) : "flow/eco_margin_settings.tcl"}]
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set results [file dirname $output]
set reports $results/reports
set output [file tail $output]
file mkdir $reports

set_thread_count $threads
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $sram_lib
read_db $input.odb
set ::clock_tree_built 1
read_sdc [dict get $mode_sdcs func]
source $platform/setRC.tcl
source flow/extraction.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer 0.0
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source flow/eco_routing.tcl
source flow/wire_geometry.tcl
set before [snapshot]

# The metal fill goes here and is laid again by the fill stage, so that it
# keeps its clearances from the new and moved wires.
remove_fillers
set metal_fill 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr metal_fill
}
puts "eco: $metal_fill metal fill shapes removed"
global_route -start_incremental

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# dont-touch marks are lifted for the edit and put back afterwards
set held_marks {}
proc release {inst} {
    if {![dict exists $::held_marks $inst]} {
        dict set ::held_marks $inst [$inst isDoNotTouch]
    }
    $inst setDoNotTouch 0
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set wanted {}

# region buffers moved out along their own wire
# The buffer moves toward its loads by the given length of its wire, on its
# trunk net, so its own wire gets shorter and its edge sharper, and the
# trunk net takes the length.
foreach {name length} $eco_region_moves {
    set region [find_inst $name]
    set net [[$region findITerm X] getNet]
    lassign [point_along $net 1.0] - - far
    set points {}
    foreach offset {0 -20 20 -40 40 -60 60} {
        lappend points [lrange [point_along $net [expr {($length + $offset) * $dbu / double($far)}]] 0 1]
    }
    release $region
    lappend wanted [list $region $points]
    note [format "moved %s %.0f um out along its %.0f um wire" $name $length [expr {$far / double($dbu)}]]
}

# cells resized
foreach {name master} $eco_sizes {
    set inst [find_inst $name]
    set old [[$inst getMaster] getName]
    release $inst
    $inst swapMaster [$db findMaster $master]
    lappend wanted [list $inst [list [centre $inst]]]
    note "resized $name $old to $master"
}

# hold delay cells
# At these data pins the capture clock gains most from its coupling on the
# bound's late side while the data wire loses it on the early side. The
# buffer or delay cell that drives each one takes a slow cell.
set resized_inputs 0
foreach name $eco_hold_pins {
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} {
        error "eco: no pin $name"
    }
    set delay [[driver_of [$pin getNet]] getInst]
    set old [[$delay getMaster] getName]
    # A cell that drives two listed pins is resized once, and every cell in
    # the table becomes a slow one.
    if {$old in $eco_hold_slow} continue
    if {![dict exists $eco_hold_sizes $old]} {
        error "eco: [$delay getName] before $name is a $old, which has no slower cell in the table"
    }
    set master [dict get $eco_hold_sizes $old]
    if {[dict exists $eco_hold_strong $name]} {
        set master [dict get $eco_hold_strong $name]
    }
    set width [[$delay getMaster] getWidth]
    release $delay
    $delay swapMaster [$db findMaster $master]
    # A cell of the same width keeps its place; a wider one is placed again.
    if {[[$delay getMaster] getWidth] != $width} {
        lappend wanted [list $delay [list [centre $delay]]]
    }
    note "resized [$delay getName] before $name, $old to $master"
    incr resized_inputs
}
note "resized $resized_inputs hold delay cells"

# Where a register drives the data pin straight, a delay cell goes in front
# of the pin, next to it.
set index 0
foreach name $eco_hold_inserts {
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} {
        error "eco: no pin $name"
    }
    set net [$pin getNet]
    set delay_name ${eco_hold_prefix}_$index
    set delay [odb::dbInst_create $block [$db findMaster $eco_hold_cell] $delay_name]
    set delay_net [odb::dbNet_create $block ${delay_name}_net]
    [$delay findITerm X] connect $delay_net
    reconnect $pin $delay_net
    reconnect [$delay findITerm A] $net
    lappend wanted [list $delay [list [pin_xy $pin]]]
    note "added $delay_name $eco_hold_cell before $name, on [$net getName]"
    incr index
}

# Cells of a placement region are placed inside it.
set site_limits {}
foreach item $wanted {
    set inst [lindex $item 0]
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} continue
    dict set site_limits $inst [lmap box [[$group getRegion] getBoundaries] {
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}
place_cells $wanted [changed_nets $before]
dict for {inst mark} $held_marks {
    $inst setDoNotTouch $mark
}

set touched [changed_nets $before]

puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
reroute $touched

filler_placement $fill_cells
global_connect
check_placement -verbose

set antenna_nets [check_antennas -report_file $reports/${output}_antennas.rpt]
set markers [routing_markers $reports/${output}_check.rpt]
puts "eco checks: $antenna_nets antenna nets, $markers routing markers"
if {$antenna_nets != 0 || $markers != 0} {
    error "the ECO database fails the antenna or routing check"
}

write_db $results/$output.odb
write_def $results/$output.def
write_verilog $results/$output.v
write_changes $reports/${output}_changes.txt $before $touched
