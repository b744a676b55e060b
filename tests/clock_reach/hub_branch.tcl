# 100 MHz grade with dec in the hub-buffer branch and no region kept back
source flow/grade_100mhz.tcl
set clock_direct_regions 23
set clock_region_reach_kept {}
