# Clock trees from the controllers at the west pins, then setup repair in
# functional mode; hold follows one mode at a time in flow/hold.tcl

source flow/settings.tcl
set previous 4_place
set corners {slow fast}
source flow/load.tcl
set cts_args {}
foreach hook [glob -nocomplain $hooks/cts.tcl] {
    source $hook
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -apply_ndr none {*}$cts_args

# trunk nets, driven by the controllers, the test multiplexer or a clkbuf_16,
# at double width and spacing on met3 and met4
create_ndr -name $clock_ndr -width {met3:met4 *2} -spacing {met3:met4 *2}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *clkbuf_16 [[$inst getMaster] getName]] || [$inst getName] in $clock_roots} {
            assign_ndr -ndr $clock_ndr -net [$net getName]
            incr trunks
        }
    }
}
puts "clock trunk nets with $clock_ndr: $trunks"

# Each SRAM takes its port 1 clock one buffer after the tree, so that its
# read data changes after every capture register has sampled it.
set delayed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {. _ / _ \\ {} [ {} ] {}} [$inst getName]]
    insert_buffer -load_pins [get_pins [$inst getName]/clk1] -buffer_cell $macro_clock_delay \
        -buffer_name ${name}_clk1_delay -net_name ${name}_clk1
    incr delayed
}
puts "SRAM clk1 pins behind a delay buffer: $delayed"

# Port budgets follow the tree, so the constraints are read again with the
# tree built.
set ::clock_tree_built 1
read_sdc $func_sdc

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency > $reports/5_cts_latency.txt
report_clock_skew > $reports/5_cts_skew.txt
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_cts_setup.txt

write_db $results/5_cts.odb
write_def $results/5_cts.def
