# Release 2.3 ECO settings

# dec region buffer moved out along its own wire (um): that of macro 1's
# clk0 gate, 1,487 um from the hub and just inside the tree step's reach,
# whose 1,599 um wire has the tree's slowest edge on sign-off's parasitics
set eco_region_moves {clock_region_dec_2 450}

# cells resized: two buffers of the capture-mode reset path into the metric
# buffer, whose recovery at 100 MHz misses on the crosstalk bound
set eco_sizes {
    rebuffer4265 sky130_fd_sc_hd__buf_8
    rebuffer4237 sky130_fd_sc_hd__buf_8
}

# Data pins that miss hold, or keep under 20 ps, on the crosstalk bound at
# the fast corner, where a buffer or delay cell drives them: every
# sample_data input, whose budget follows the smp tree, and two scan inputs
# of the FIFO. A driving cell faster than the slow ones takes a slow one.
# At the fast corner dlygate4sd2_1 is only 11 ps slower than dlygate4sd1_1,
# and dlygate4sd3_1 about 0.25 ns; the sample_data inputs keep over 2 ns of
# setup slack at ss on the bound, the scan inputs over 10 ns.
set eco_hold_slow {sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set eco_hold_sizes {
    sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd3_1
    sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__dlygate4sd3_1
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__dlygate4sd3_1
}
# A dlygate4sd3_1 before slot_data[76] drives about 50 fF of wire and its
# edge reached 0.775 ns at ss, over the 0.75 ns limit; the stronger
# clkdlybuf4s50_2 keeps it under and is still about 0.37 ns at ff.
set eco_hold_strong {{u_sample_in.slot_data[76]$_DFF_P_/D} sky130_fd_sc_hd__clkdlybuf4s50_2}
set eco_hold_pins {{u_fifo.drop_count[12]$_DFFE_PP0P_/SCD} {u_fifo.g_entry[1].record[6]$_DFF_P_/SCD}}
for {set bit 0} {$bit < 96} {incr bit} {
    lappend eco_hold_pins "u_sample_in.slot_data\[$bit\]\$_DFF_P_/D"
}

# Data pins driven straight by a register whose hold slack was under 20 ps
# on the bound at the fast corner, on release 2.2 or after the clock moves
# above, each of which gets a delay cell of its own. Setup at each is over
# 7 ns.
set eco_hold_cell sky130_fd_sc_hd__dlygate4sd1_1
set eco_hold_prefix xtalk_hold
set eco_hold_inserts {
    {u_tracker.sums[2]$_DFF_P_/D} {u_tracker.sums[3]$_DFF_P_/D} {u_tracker.sums[4]$_DFF_P_/D}
    {u_tracker.sums[5]$_DFF_P_/D} {u_tracker.sums[6]$_DFF_P_/D} {u_tracker.sums[11]$_DFF_P_/D}
    {u_tracker.sums[17]$_DFF_P_/D} {u_tracker.sums[22]$_DFF_P_/D} {u_tracker.sums[32]$_DFF_P_/D}
    {u_tracker.sums[33]$_DFF_P_/D} {u_tracker.sums[34]$_DFF_P_/D} {u_tracker.sums[35]$_DFF_P_/D}
    {u_tracker.sums[51]$_DFF_P_/D} {u_tracker.sums[54]$_DFF_P_/D}
    {u_decision.g_bank[0].energy[6]$_DFF_P_/SCD} {u_decision.g_bank[0].energy[9]$_DFF_P_/SCD}
    {u_decision.g_bank[0].energy[14]$_DFF_P_/SCD} {u_decision.g_bank[3].energy[6]$_DFF_P_/SCD}
    {u_fifo.g_entry[2].record[69]$_DFF_P_/SCD} {u_metric_buffer.word_metrics[32]$_DFF_PP0_/SCD}
}
