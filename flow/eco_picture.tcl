# Pictures of an ECO database with the ECO's cells and their nets marked:
# the whole die and a close view of the area that the ECO touched

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set resolution [expr {double([[$block getDieArea] dx]) / $dbu / 1000.0}]

# added, moved and resized cells and their nets from the ECO's change report
set added {}
set report [open $::env(ECO_CHANGES)]
foreach line [split [read $report] \n] {
    if {[regexp {^(added|moved|resized) (\S+) } $line -> kind name] && $name ni $added} {
        lappend added $name
    }
}
close $report
if {[llength $added] == 0} {
    error "no added, moved or resized cells in $::env(ECO_CHANGES)"
}

# the close view spans these cells with a margin
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $added {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
}
set margin 60.0
set view [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set close_resolution [expr {([lindex $view 2] - [lindex $view 0]) / 1000.0}]

gui::show {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Shape Types/Fills" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name $added {
        gui::highlight_inst $name 0
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                gui::highlight_net [$net getName] 1
            }
        }
    }
    save_image -resolution $resolution $::env(PICTURE)
    gui::zoom_to {*}$view
    save_image -area $view -resolution $close_resolution $::env(PICTURE_CLOSE)
} false
