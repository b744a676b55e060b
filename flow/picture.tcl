# Layout picture of the final DEF, with the power grid and fill hidden so
# that cells, macros and clock nets show

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $results/8_eco.def

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Misc/Fills" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Layers/met5" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Instances/Physical/Tap cell" visible false

set die [[ord::get_db_block] getDieArea]
set width_um [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$width_um / 1000.0}] $::env(PICTURE)
