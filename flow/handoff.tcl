# Hand-off views of the final database, one session a VIEW: lef, netlist,
# chains, and spef at a CORNER (slow, fast), or lib at a CORNER for a
# HANDOFF_GRADE (80mhz, 100mhz) from that grade's functional constraints

source flow/settings.tcl
set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
set view $::env(VIEW)
set_thread_count $threads
file mkdir $out

# views without a corner
switch $view {
    lef {
        read_db $database
        write_abstract_lef -bloat_occupied_layers $out/$design.lef
        exit
    }
    netlist {
        # Fill and tap cells carry no logic and have no timing view.
        read_db $database
        set physical [concat $fill_cells [list $tap_cell]]
        write_verilog -remove_cells $physical $out/$design.v
        exit
    }
    chains {
        source flow/handoff_chains.tcl
        exit
    }
}

switch $::env(CORNER) {
    slow {
        set libs $slow_libs
        set library sky130_fd_sc_hd__ss_100C_1v60
        set corner_name ss_100C_1v60
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    }
    fast {
        set libs $fast_libs
        set library sky130_fd_sc_hd__ff_n40C_1v95
        set corner_name ff_n40C_1v95
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
    }
    default {
        error "no corner $::env(CORNER)"
    }
}
foreach lib $libs {
    read_liberty $lib
}
read_liberty $sram_lib
set loaded [lsort [lmap lib [get_libs *] {get_name $lib}]]
if {[llength $loaded] != 2 || [lsearch -exact $loaded $library] < 0} {
    error "corner $corner_name needs $library and the SRAM view alone, not $loaded"
}
read_db $database
set spef $out/${design}_$corner_name.spef
if {$view eq "lib" && [info exists ::env(HANDOFF_SPEF)]} {
    set spef $::env(HANDOFF_SPEF)
}

switch $view {
    spef {
        source flow/extraction.tcl
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $spef
    }
    lib {
        # The timing model comes from the hand-off functional constraints of
        # this corner without the input driving cell, which would otherwise be
        # counted into every arc and again by the parent's own drive.
        set model ${design}_$::env(HANDOFF_GRADE)_$corner_name
        set sdc $::env(HANDOFF_WORK)/${model}_func_model.sdc
        set handle [open $::env(HANDOFF_SDC)]
        set text [read $handle]
        close $handle
        set handle [open $sdc w]
        puts -nonewline $handle [regsub -all -line {^set_driving_cell .*$} $text ""]
        close $handle
        read_sdc $sdc
        read_spef $spef
        set lib $out/$model.lib
        write_timing_model -library_name $model -cell_name $design $lib
        set handle [open $lib]
        set text [read $handle]
        close $handle
        set handle [open $lib w]
        puts $handle "/* Arcs through the SRAMs rest on their typical-only view with a 10% derate: estimates. */"
        puts -nonewline $handle $text
        close $handle
        report_checks -path_delay max -group_path_count 1 -digits 3
        report_checks -path_delay min -group_path_count 1 -digits 3
    }
    default {
        error "no view $view"
    }
}
