# Clock nets of a final DEF over the macros, everything else hidden

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set resolution [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / 1000.0}]

# Each domain's nets get their own colour: the nets below a root cell are
# found by walking the tree from its output.
set colours [dict create u_smp_ctrl.u_out_gate 2 u_dec_ctrl.u_out_gate 4 u_hclk_mux.u_cell 6]
proc walk {net colour} {
    gui::highlight_net [$net getName] $colour
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__(clkbuf|clkdlybuf|sdlclkp|buf|inv)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                walk [$output getNet] $colour
            }
        }
    }
}

gui::show {
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Fills" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    dict for {root colour} $colours {
        set inst [$block findInst $root]
        if {$inst eq "NULL"} {
            error "no clock root $root"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                walk [$iterm getNet] $colour
            }
        }
    }
    save_image -resolution $resolution $::env(PICTURE)
} false
