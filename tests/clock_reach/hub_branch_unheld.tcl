# 100 MHz grade with dec in the hub-buffer branch and its far region kept on
# a shared hub buffer, as the tree step built it before the reach held there
source flow/grade_100mhz.tcl
set clock_direct_regions 23
lappend clock_region_reach_kept clock_region_dec_0
