# Metal fill laid again by the kit's fill rules on the routed release 2.1
# database, with each class of net kept at its own distance

source flow/settings.tcl
source [expr {[info exists ::env(FILL_SETTINGS)] ? $::env(FILL_SETTINGS) : "flow/fill_settings.tcl"}]
source flow/fill_clearance.tcl
set input $::env(FILL_INPUT)
set input_gds $::env(FILL_INPUT_GDS)
set output $::env(FILL_OUTPUT)
set scratch [file dirname $output]

# Keep-out boxes of every classed net's wires and vias, each grown by its
# class clearance on its own layer and on the layers above and below.
# Lines: LAYER CLASS x0 y0 x1 y1, database units.
proc write_keepouts {classes file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layers {met1 met2 met3 met4 met5}
    set handle [open $file w]
    set counts {}
    set shape [odb::dbShape]
    dict for {class nets} $classes {
        set grows [lmap clearance [dict get $::fill_classes $class] {expr {round($clearance * $dbu)}}]
        dict set counts $class 0
        dict for {name net} $nets {
            if {[$net getWire] eq "NULL"} continue
            set shapes [odb::dbWireShapeItr]
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
                # a via counts with its whole outline on both its metals
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set on [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set on [list [$shape getTechLayer]]
                }
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                foreach layer $on {
                    set index [lsearch -exact $layers [$layer getName]]
                    if {$index < 0} continue
                    for {set other 0} {$other < [llength $layers]} {incr other} {
                        set grow [lindex $grows [expr {abs($other - $index)}]]
                        if {$grow eq "" || $grow <= 0} continue
                        puts $handle "[lindex $layers $other] $class [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]"
                        dict incr counts $class
                    }
                }
            }
        }
    }
    close $handle
    return $counts
}

read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# release 2.1's fill
set removed 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr removed
}
puts "fill: $removed fill shapes of the input removed"

# classes of both modes; a net in several keeps the first listed here
set classes {}
foreach class [dict keys $fill_classes] {
    dict set classes $class {}
}
set classed {}
set order [dict keys $fill_classes]
foreach file [split $::env(FILL_CLASSES) ,] {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign $line class name
        if {![dict exists $fill_classes $class]} {
            error "fill: no clearance for class $class in $file"
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "fill: no net $name ($file)"
        }
        set rank [lsearch $order $class]
        if {![dict exists $classed $name] || $rank < [lsearch $order [dict get $classed $name]]} {
            dict set classed $name $class
        }
    }
    close $handle
}
dict for {name class} $classed {
    dict set classes $class $name [$block findNet $name]
}
dict for {class nets} $classes {
    puts [format "fill class %-10s %6d nets, clearance by layers away (um): %s" $class [dict size $nets] [dict get $fill_classes $class]]
}
set keepouts $scratch/fill_keepouts.txt
set counts [write_keepouts $classes $keepouts]
puts "fill: keep-out boxes [join [dict values [dict map {class count} $counts {string cat $class " " $count}]] {, }]"

# the squares, laid around the drawn metal of release 2.1's GDS
set die [$block getDieArea]
set boxes $scratch/fill_boxes.txt
exec $::env(PYTHON_EXE) flow/fill_layout.py $input_gds --keepouts $keepouts --out $boxes \
    --cells $scratch/fill_cells.json --threads $threads \
    --die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] >@ stdout 2>@ stderr

set layers {}
foreach name {met1 met2 met3 met4 met5} {
    dict set layers $name [[ord::get_db_tech] findLayer $name]
}
set handle [open $boxes]
set laid 0
while {[gets $handle line] >= 0} {
    lassign $line name x0 y0 x1 y1
    odb::dbFill_create $block 0 0 [dict get $layers $name] $x0 $y0 $x1 $y1
    incr laid
}
close $handle
puts "fill: $laid fill shapes laid"

# release 2.1's clearance from the clock wires on the layers above and
# below, checked again on the database
set clock_clearance [lindex [dict get $fill_classes clock] 1]
set left [llength [fill_in_clearance $clock_clearance]]
if {$left != 0} {
    error "fill: $left fill shapes within $clock_clearance um of a clock wire on the layers above and below"
}

write_db $output.odb
write_def $output.def
write_verilog $output.v
