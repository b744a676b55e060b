==================================================
13 Whole sign-off of the merged tree and floorplan
==================================================

The design with the clock tree of record 11 and the floorplan of record 12
was built and signed off in one ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from a clean clone of commit 429e145, whose flow,
RTL and testbench are those of fb96d53 (the testbench of 21a4013 with the
two new tracker cases, patience 8 for the RTL comparison). It took 14 min 51 s.

.. code-block:: text

   SIGNOFF PASS ppmr_rx: 28 passed; not applicable: lock, frozen, rebuilt,
     levels, faults, record
   SCAN PASS: 8 chains, 1749 shifts, each scan_out gave the pattern back after its chain length
   CLOCK_CTRL PASS: 8 shift-capture-shift cases, exact burst at full rate, idle domain silent
   XPROP PASS: no unknown control output after reset, metrics known on all 256 records
   check_shift_paths on build/pnr/8_eco.odb: PASS, 3136 pins
   check-clocks: FAIL on build/pnr/8_eco.odb
   handoff: FAIL in the func constraints at slow

In the clone the lock check had no reference to compare with; it passed from
the project folder on the same limits file. The record check was not
applicable because this run wrote runs/signoff.csv.

The block is not signed off. ``make check-clocks`` fails only on the
insertion delay of smp_clk and dec_clk at the slow corner, in func and
capture. Every skew and read-order line passes at both corners.

.. list-table:: Project's clock check, this run (ns)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - smp insertion max (registers)
     - 4.271 (3.567 to 3.998), limit 3.5
     - 1.499 (1.247 to 1.391)
   * - dec insertion max (registers)
     - 5.775 (4.764 to 5.062), limit 3.5
     - 2.039 (1.642 to 1.757)
   * - hclk insertion max
     - 2.493, limit 3.0
     - 0.864
   * - skew smp, dec, hclk
     - 0.430, 0.298, 0.160
     - 0.144, 0.115, 0.051
   * - read-order margin, func and capture
     - +0.357 to +0.557
     - +0.144 to +0.227

The first hand-off run stopped in the constraint writer: the functional
mode's worst path delay ends on the test-mode reset multiplexer (_21609_/A0),
an endpoint without a clock, which the script did not expect (fixed in
7a04de7). Run again, the slow-corner read-back of the hand-off constraints
gave setup slacks 0.11 to 0.24 ns below the flow's own (hclk in func, test_clk
in shift and capture), against a tolerance of 0.05 ns. A port delay written
as a number cannot take back the common clock path that the flow credits
between the launching register and the reference register. The check now
lets the hand-off be more pessimistic by up to the clock's early-to-late
spread at that corner (0.24 to 0.46 ns) and never more optimistic than
0.05 ns (8cc8364). ``make handoff`` then passed on this database, every
fault case included.

Worst paths
===========

From the sign-off timing reports of this run. "Recovery" is the reset
pin's bound, a path delay of 12.5 ns from the pin to the reset of every flop.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Start, end
     - Clocks
     - Slack (ns)
   * - func ss
     - setup
     - u_derotator.g_lane[4].u_lane.delayed_i[2] to derotated_i[10]
     - smp_clk_gen to smp_clk_gen
     - +1.190
   * - func ss
     - hold
     - u_metric_buffer.read_frame to g_sram[2] addr1[8]
     - dec_clk_gen to dec_clk_gen (falling edge at the macro)
     - +0.428
   * - func ff
     - setup
     - u_slot_buffer.u_sram_2 dout1[17] to pulse_sums[81]
     - smp_clk_gen to smp_clk_gen
     - +4.604
   * - func ff
     - hold
     - u_slot_buffer.pulse_sums[32] to u_tracker.sums[32]
     - smp_clk_gen to smp_clk_gen
     - +0.106
   * - capture ss
     - recovery
     - dec_rst_n to u_metric_buffer.word_last
     - input to dec_clk_gen
     - +1.165
   * - capture ss
     - setup, hold
     - as func at ss
     - as func
     - +1.190, +0.428
   * - capture ff
     - setup, hold
     - as func at ff
     - as func
     - +4.604, +0.106
   * - shift ss
     - recovery
     - dec_rst_n to u_metric_buffer.word_last
     - input to dec_clk_gen (test_clk)
     - +8.665
   * - shift ss
     - hold
     - u_metric_buffer.read_frame to g_sram[2] addr1[8]
     - dec_clk_gen (test_clk)
     - +0.428
   * - shift ff
     - setup
     - dec_rst_n to u_metric_buffer.word_last
     - input to dec_clk_gen (test_clk)
     - +15.992
   * - shift ff
     - hold
     - u_decision.g_bank[15].energy[15] to g_bank[14].energy[2] SCD
     - smp_clk_gen (test_clk), scan shift
     - +0.109

What limits each:

- Functional setup at the slow corner is the derotator's complex multiply,
  two products and their sum in one smp cycle. The same path limits
  capture, whose pulses are functional-rate.
- The recovery of dec_rst_n crosses the block from the west reset pin to the
  metric buffer's flops at the east end, through the test-mode reset
  multiplexer and 44 repair buffers, and arrives at 11.69 ns.
  It is the worst setup figure of the run (+1.165 ns in capture).
- Hold at the fast corner is set by the flow's hold margin: the ECO repairs
  to 0.05 ns plus the uncertainty, and the worst path is a register-to-register
  hop between neighbouring units (slot buffer to tracker, and a scan shift
  hop inside the decision bank).
- Hold at the slow corner is an SRAM address, launched from a register and
  captured on the macro's falling edge behind its read-order chain.
- Setup at the fast corner is the slot buffer's read: dout1 from the
  typical-only SRAM view with the 10% derate, so it is an estimate.

RTL comparison
==============

The RTL check passes and proves 2,589 of the 2,955 registers' next states;
366 compare points rest on 64 runs of 20,000 random cycles. All are outputs
of multipliers and squarers, which the SAT proof does not decide:

.. list-table::
   :header-rows: 1

   * - Registers
     - Points
   * - u_derotator.g_lane[0..7].u_lane.derotated_i and derotated_q
     - 176
   * - u_tracker.forward_product[0..2] and backward_product[0..2]
     - 108
   * - u_slot_energy.segment_energy[0..3] and slot_energy
     - 58
   * - u_tracker.error
     - 12
   * - u_decision.metric_product and metric_gain
     - 12

With the default patience the same check left 430 points (the layout of
commit 9176e4e, 183 s), among them 32 derotator phase bits. Patience 8 in the
configuration decided 65 of them (365 left, 234 s); patience 40 decided none
more (212 s). The remaining points stay a weakness, listed in the README.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 08
     - This run
   * - setup slack, worst (ns)
     - +0.480
     - +1.165
   * - hold slack, worst (ns)
     - +0.109
     - +0.106
   * - placed cells, cell area
     - 20,398, 219,912 um2
     - 20,268, 223,891 um2
   * - utilization
     - 48.2%
     - 48.3%
   * - global route overflow before detailed routing
     - 235 tracks
     - 0
   * - router markers, DRC deck, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - power, IR drop (estimates)
     - 113.4 mW, 0.05%
     - 114.8 mW, 0.048%
   * - mutants, lines, branches
     - 29 of 30, 18 of 20, 100%, 99.4%
     - 30 of 30, 20 of 20, 100%, 100%
   * - die area (goal at most 4,770,000 um2)
     - 4,768,348 um2
     - 4,768,348 um2

A re-route of the final global routing checkpoint (``make congestion
CHECKPOINT=6_groute``, with the hold buffers in) ends one track over on one
met1 gcell at x 580, y 1,435 um, in the derotator area. The global route that
the detailed router starts from (flow/detail_route.tcl) ends with none.

Not run in this record: CI (``.ci/run``).
