# Fill cells, metal fill and the final database, DEF and netlist; the GDS is
# streamed from the DEF

source flow/settings.tcl
set previous 6_route
set tree_built 1
source flow/load.tcl

filler_placement $fill_cells
global_connect
check_placement -verbose
source flow/fill.tcl

report_design_area
write_db $results/7_final.odb
write_def $results/7_final.def
write_verilog $results/7_final.v
