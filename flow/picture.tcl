# Layout picture of the final DEF: macros, placed cells and clock nets, with
# the power grid, signal wires and fill hidden

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $results/8_eco.def

# about 1,000 pixels across the die
set block [ord::get_db_block]
set resolution [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / 1000.0}]

# The viewer draws nothing in a session started with -gui and -exit, so the
# picture is taken in a viewer opened from the script. At this scale a cell
# is under two pixels and is left out of the drawing, so the cells and the
# clock nets are highlighted instead.
gui::show {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Shape Types/Fills" visible false
    gui::set_display_controls "Instances/Physical/*" visible false

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            gui::highlight_inst [$inst getName] 0
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            gui::highlight_net [$net getName] 2
        }
    }
    save_image -resolution $resolution $::env(PICTURE)
} false
