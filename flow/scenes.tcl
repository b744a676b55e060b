# Every mode at the slow and the fast corner, so that repairs see shift and
# capture too; read once the tree is built

set ::clock_tree_built 1
foreach name [dict keys $mode_sdcs] {
    read_sdc -mode $name [dict get $mode_sdcs $name]
}
foreach name [dict keys $mode_sdcs] {
    foreach corner {slow fast} {
        define_scene ${name}_$corner -mode $name -liberty [concat [set ${corner}_libs] [list $sram_lib]]
    }
}
