# Libraries, the previous stage's database and one mode's constraints, for
# every stage after the floorplan. With corners {slow fast} the fast
# libraries are read too, each corner a scene.

if {![info exists mode]} {
    set mode func
}
if {![info exists corners]} {
    set corners {slow}
}
if {[info exists tree_built] && $tree_built} {
    set ::clock_tree_built 1
}

set_thread_count $threads
foreach corner $corners {
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
}
read_liberty $sram_lib
read_db $results/$previous.odb

# With both corners, each is a scene of its own before the constraints are
# read, so that port budgets find the mean clock arrival at each corner.
if {[llength $corners] > 1} {
    foreach corner $corners {
        define_scene $corner -liberty [concat [set ${corner}_libs] [list $sram_lib]]
    }
}
read_sdc [dict get $mode_sdcs $mode]
source $platform/setRC.tcl
if {$kit_cut_resistances} {
    source flow/extraction.tcl
}
set_dont_use $dont_use
file mkdir $reports
