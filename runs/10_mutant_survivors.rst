====================================
10 Tests for the surviving mutants
====================================

The whole sign-off runs of records 08 and 09 left three mutants alive
(29 of 30 in the general draw, 18 of 20 in the control draw)::

    survivor 17 (all): rtl/ppmr_fifo_hold.sv:45: bit 2 of a constant inverted in 'count >= 4'(MIN_CYCLES - 1)'
    survivor 92 (control): rtl/ppmr_sram.sv:22: 'p0_enable & ~scan_shift' stuck at 1
    survivor 103 (control): rtl/ppmr_fifo_hold.sv:46: 'count >= 4'(MIN_CYCLES - 1)' inverted as the condition of 'hold <= 1'b0;'

The bench never measured how long the decoder side of the FIFO stays
blocked after dec_rst_n, and the interface document only said "about 15
dec_clk cycles". It now states the 17th dec_clk edge after release, which is
what the RTL does. The dec_reset run steps dec_clk slowly during a fourth
reset, so that each pop frees exactly one record, and checks the exact rise
in DROP_COUNT. The stalls run adds a stall that uses up the read credits just
as a frame ends, which shows a port 0 select that is not held off. Each new
check was seen failing on its mutant, applied by hand to one instance in a
scratch copy of the RTL::

    dec_reset: DROP_COUNT rose by 48 at cycle 32956, expected 44 to 44   (mutant 17)
    dec_reset: DROP_COUNT rose by 33 at cycle 32956, expected 44 to 44   (mutant 103)
    stalls: record 1280: got decision 5 metrics 000000000000019f3e000000,
            expected decision 5 metrics 000000000000019f80000000          (mutant 92)

The function checks at commit 8fd4679 (lock, design, bench, gatesim, mutants,
coverage) then passed on the layout of record 08: 30 of 30 and 20 of 20
mutants caught, lines 100% and branches 99.4% as before, 4.000 Msymbols/s.
The bench stays at ten runs and 4.2 s of simulation. The RTL did not change.
The other checks of the whole run were not repeated for this testbench.
