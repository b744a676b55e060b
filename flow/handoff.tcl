# Hand-off views of the final database, one session a VIEW (layout, slow, fast)

source flow/settings.tcl
set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
set view $::env(VIEW)
set_thread_count $threads
file mkdir $out

if {$view eq "layout"} {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog $out/$design.v
    exit
}

# corner views
switch $view {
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
        error "no view $view"
    }
}
foreach lib $libs {
    read_liberty $lib
}
read_liberty $sram_lib
set loaded [lsort [lmap lib [get_libs *] {get_name $lib}]]
if {[llength $loaded] != 2 || [lsearch -exact $loaded $library] < 0} {
    error "corner $view needs $library and the SRAM view alone, not $loaded"
}
read_db $database

# The timing model is written from the functional constraints without the
# input driving cell, which would otherwise be counted into every arc of the
# model and again by the parent's own drive.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/${design}_$corner_name.spef
read_spef $out/${design}_$corner_name.spef

write_timing_model -library_name ${design}_$corner_name -cell_name $design $out/${design}_$corner_name.lib
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
