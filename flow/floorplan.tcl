# Outline, macros, pins and taps

source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [concat $slow_libs [list $sram_lib]] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $func_sdc
source $platform/setRC.tcl
if {$kit_cut_resistances} {
    source flow/extraction.tcl
}
set_dont_use $dont_use
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc snap_up {value step {offset 0.0}} {
    return [expr {$offset + ceil(($value - $offset) / $step - 1e-9) * $step}]
}

# measured area of cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# 2:1 core at the starting utilization, long edge north
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set row_site $found
    }
}
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]
if {[info exists core_size]} {
    # A speed grade keeps the outline of the release it stands beside.
    lassign $core_size core_width core_height
    set core_width [snap_up $core_width $site_width]
    set core_height [snap_up $core_height $row_height]
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_width [snap_up [expr {sqrt($core_area / $aspect)}] $site_width]
    set core_height [snap_up [expr {$core_width * $aspect}] $row_height]
}
set margin_x [snap_up $die_margin $site_width]
set margin_y [snap_up $die_margin $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

set outline [open $reports/outline.txt w]
puts $outline [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_um %.2f x %.2f\ndie_um %.2f x %.2f\nutilization %.3f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

# Macros in two rows under the logic band. The upper row holds the slot
# buffer (west) and the first metric buffer macro (east), the lower row the
# other metric buffer macros under its east end. All face R0, so port 1 reads
# leave on the north edge toward the band.
set slot_macros [lsort [lmap cell [get_cells -hierarchical u_slot_buffer.*u_macro] {get_full_name $cell}]]
set metric_macros [lsort [lmap cell [get_cells -hierarchical u_metric_buffer.*u_macro] {get_full_name $cell}]]
set upper_row [concat $slot_macros [lrange $metric_macros end end]]
set lower_row [lrange $metric_macros 0 end-1]
set sram_master [[$block findInst [lindex $upper_row 0]] getMaster]
set macro_width [um [$sram_master getWidth]]
set macro_height [um [$sram_master getHeight]]

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set upper_span [expr {[llength $upper_row] * ($macro_width + $macro_gap) - $macro_gap}]
set lower_span [expr {[llength $lower_row] * ($macro_width + $macro_gap) - $macro_gap}]
set upper_x [snap_up [expr {$core_x0 + ($core_width - $upper_span) / 2}] $site_width $core_x0]
set lower_x [snap_up [expr {$upper_x + $upper_span - $lower_span}] $site_width $core_x0]

# top edges just above a multiple of the routing grid
set lower_top [snap_up [expr {$core_y0 + $macro_floor + $macro_height}] $macro_top_grid $macro_top_offset]
set upper_top [snap_up [expr {$lower_top + $macro_row_gap + $macro_height}] $macro_top_grid $macro_top_offset]

proc place_row {names x y} {
    foreach name $names {
        place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
        set x [expr {$x + $::macro_width + $::macro_gap}]
    }
}
place_row $upper_row $upper_x [expr {$upper_top - $macro_height}]
place_row $lower_row $lower_x [expr {$lower_top - $macro_height}]

# Channels between neighbouring macros carry routes, not logic. The soft
# blockage keeps global placement out, but legalization and repair still
# push cells from a crowded channel mouth into it, so the rows are cut from
# each channel as well, over the macros' height and their halos.
proc cut_rows_in {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set cut_x0 [expr {round($x0 * $::dbu)}]
    set cut_x1 [expr {round($x1 * $::dbu)}]
    set cut_y0 [expr {round($y0 * $::dbu)}]
    set cut_y1 [expr {round($y1 * $::dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        set row_y [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {max(0, ($cut_x0 - $row_x0) / $step)}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
        }
        set east_x [expr {$row_x0 + (($cut_x1 - $row_x0 + $step - 1) / $step) * $step}]
        set east_sites [expr {($row_x1 - $east_x) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $step
        }
    }
}
proc block_channels {count x y} {
    for {set i 1} {$i < $count} {incr i} {
        set left [expr {$x + $i * ($::macro_width + $::macro_gap) - $::macro_gap}]
        set right [expr {$left + $::macro_gap}]
        create_blockage -soft -region [list $left $y $right [expr {$y + $::macro_height}]]
        cut_rows_in $left [expr {$y - $::macro_halo}] $right [expr {$y + $::macro_height + $::macro_halo}]
    }
}
block_channels [llength $upper_row] $upper_x [expr {$upper_top - $macro_height}]
block_channels [llength $lower_row] $lower_x [expr {$lower_top - $macro_height}]

# pins from the committed order
proc expand {words} {
    set ports {}
    foreach word $words {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
            for {set i $first} {$i <= $last} {incr i} {
                lappend ports "$base\[$i\]"
            }
        } else {
            lappend ports $word
        }
    }
    return $ports
}
set groups {}
set handle [open $pin_order]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
    lappend groups [list [lindex $line 0] [lindex $line 1] [expand [lrange $line 2 end]]]
}
close $handle

set north_y [expr {$die_height - [lindex $pin_size_north 1] / 2}]
set west_x [expr {[lindex $pin_size_west 0] / 2}]
foreach group $groups {
    lassign $group edge place ports
    set count [llength $ports]
    if {$edge eq "north"} {
        set span [expr {($count - 1) * $pin_pitch_north}]
        switch $place {
            west { set start $north_margin }
            middle { set start [expr {($die_width - $span) / 2}] }
            east { set start [expr {$die_width - $north_margin - $span}] }
        }
        set start [snap_up $start 0.46 0.23]
        foreach port $ports {
            place_pin -pin_name $port -layer $pin_layer_north -location [list $start $north_y] -pin_size $pin_size_north
            set start [expr {$start + $pin_pitch_north}]
        }
    } else {
        set start [snap_up [expr {$die_height - $west_first}] 0.68 0.34]
        foreach port $ports {
            place_pin -pin_name $port -layer $pin_layer_west -location [list $west_x $start] -pin_size $pin_size_west
            set start [expr {$start - $pin_pitch_west}]
        }
    }
}

# The clock controllers and the hclk test multiplexer sit next to the clock
# pins, so that each tree starts at the west edge.
set control [odb::dbRegion_create $block clock_control]
set core_y1 [um [$core yMax]]
odb::dbBox_create $control [expr {round($core_x0 * $dbu)}] [expr {round(($core_y1 - $control_depth) * $dbu)}] \
    [expr {round(($core_x0 + $control_width) * $dbu)}] [expr {round($core_y1 * $dbu)}]
$control setRegionType INCLUSIVE
set members [odb::dbGroup_create $control clock_control]
foreach pattern $control_cells {
    foreach cell [get_cells -hierarchical $pattern] {
        $members addInst [$block findInst [get_full_name $cell]]
    }
}

# After flat synthesis the gates between a unit's registers carry no unit
# name, and a region fences out every cell that is not a member of its group.
# Each group therefore also takes the gates whose loads all lie in it, or they
# crowd the region's edge.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
proc add_own_logic {group} {
    set taken [dict create]
    foreach inst [$group getInsts] {
        dict set taken [$inst getName] 1
    }
    set added 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$group getInsts] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                foreach source [$net getITerms] {
                    if {![$source isOutputSignal]} continue
                    set driver [$source getInst]
                    set name [$driver getName]
                    if {[dict exists $taken $name] || [dict exists $::registers $name] ||
                        [[$driver getMaster] isBlock] || [$driver getGroup] ne "NULL"} continue
                    set own 1
                    foreach output [$driver getITerms] {
                        if {![$output isOutputSignal] || [set load_net [$output getNet]] eq "NULL"} continue
                        if {[llength [$load_net getBTerms]] > 0} {
                            set own 0
                        }
                        foreach load [$load_net getITerms] {
                            if {[$load isInputSignal] && ![dict exists $taken [[$load getInst] getName]]} {
                                set own 0
                            }
                        }
                    }
                    if {$own} {
                        $group addInst $driver
                        dict set taken $name 1
                        incr added
                        set changed 1
                    }
                }
            }
        }
    }
    return $added
}

# The decision unit and the FIFO are held in the middle of the band, and the
# AHB registers west of them. Left free, the placer pulls the first two south
# toward the write pins of the lower metric buffer row, and the smp tree then
# has to reach the core's south edge. The regions cover only the north part
# of the band, so that the logic joining the units to the slot energy and to
# the macro channels has room south of them, not a narrow gap between two
# fences over a channel mouth.
set band_y0 [expr {$upper_top + $macro_halo}]
set region_y0 [expr {$band_y0 + $band_region_floor * ($core_y1 - $band_y0)}]
foreach {name pattern span} $band_units {
    lassign $span west east
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round(($core_x0 + $west * $core_width) * $dbu)}] [expr {round($region_y0 * $dbu)}] \
        [expr {round(($core_x0 + $east * $core_width) * $dbu)}] [expr {round($core_y1 * $dbu)}]
    $region setRegionType INCLUSIVE
    set members [odb::dbGroup_create $region $name]
    set count 0
    foreach cell [get_cells -hierarchical $pattern] {
        $members addInst [$block findInst [get_full_name $cell]]
        incr count
    }
    if {$count == 0} {
        error "band region $name: no cell matches $pattern"
    }
    set logic [add_own_logic $members]
    puts "band region $name: $count cells and $logic gates of their own logic"
}

# A grade with a capture depth holds each SRAM's read-data capture registers
# in a region of that depth along the macro's north edge, where dout1 leaves.
# Left free, the placer spreads them toward their loads, and the region net
# that clocks them with the macro's clk1 wire then spans the block.
if {[info exists capture_region_depth]} {
    source flow/capture_registers.tcl
    foreach name [concat $upper_row $lower_row] {
        set macro [$block findInst $name]
        set box [$macro getBBox]
        set captures [capture_registers $macro]
        if {[llength $captures] == 0} {
            error "no capture register on $name dout1"
        }
        set label capture_[string map {. _ \\ {} [ {} ] {}} $name]
        set region [odb::dbRegion_create $block $label]
        set y0 [expr {[$box yMax] + round($macro_halo * $dbu)}]
        odb::dbBox_create $region [$box xMin] $y0 [$box xMax] [expr {$y0 + round($capture_region_depth * $dbu)}]
        $region setRegionType INCLUSIVE
        set members [odb::dbGroup_create $region $label]
        foreach register $captures {
            $members addInst $register
        }
        set logic [add_own_logic $members]
        puts "capture region $label: [llength $captures] registers and $logic gates of their own logic"
    }
}

# taps, with rows cut around the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
