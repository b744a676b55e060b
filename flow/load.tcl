# Libraries, the previous stage's database and one mode's constraints, for
# every stage after the floorplan. With corners {slow fast} the fast
# libraries are read too, for the scenes of flow/scenes.tcl.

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
read_sdc [dict get $mode_sdcs $mode]
source $platform/setRC.tcl
set_dont_use $dont_use
file mkdir $reports
