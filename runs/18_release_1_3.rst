===================================================
18 Release 1.3: clock electrical margins as an ECO
===================================================

Release 1.3 changes no function. It repairs clock nets of the routed release
1.2 database where their edges were slow or their margins thin, the way a
closed layout is mended: ``flow/eco_clock.tcl`` is a stage after
``9_eco_drop_clear`` (output ``10_eco_clock``), and releases 1.1 and 1.2
keep their RTL, bench, scripts and final DEFs. Its sign-off configuration,
``signoff/ppmr_rx_eco2.toml``, uses the same limits file and release 1.2's
patched design, bench and netlist; its [frozen] table starts from the
release 1.2 DEF.

One ``make signoff THREADS=8`` from a clean clone of commit 009b895 (the
release commit; the head of main adds only this record and the README)
rebuilt the three releases and signed them off in turn:

.. code-block:: text

   SIGNOFF PASS ppmr_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN PASS, CLOCK_CTRL PASS, XPROP PASS; check-clocks: PASS on build/pnr/8_eco.odb
   check_shift_paths on build/pnr/8_eco.odb: PASS, 3267 pins
   handoff: views of build/pnr/8_eco.odb in build/handoff, all read back
   FIFO_RESET PASS on six cases (rtl and eco: lost_reset equal, the two counter-cases differ)
   SIGNOFF PASS ppmr_rx_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SCAN PASS, CLOCK_CTRL PASS, XPROP PASS; check-clocks: PASS on build/pnr/9_eco_drop_clear.odb
   check_shift_paths on build/pnr/9_eco_drop_clear.odb: PASS, 3271 pins
   handoff: views of build/pnr/9_eco_drop_clear.odb in build/handoff_eco, all read back
   SIGNOFF OPEN ppmr_rx_eco2 (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
     fail setup_slack_func_tt_025C_1v80_ns: 4.4417 (at least 4.5173) [open]
     fail setup_slack_capture_tt_025C_1v80_ns: 4.4417 (at least 4.5173) [open]
   SCAN PASS, CLOCK_CTRL PASS, XPROP PASS on build/pnr/10_eco_clock.v
   check-clocks (CLOCK_TARGETS=release_1_3, sign-off SPEF): PASS on build/pnr/10_eco_clock.odb
   clock coupling slow: 654 nets, coupling 3925.8 of 17623.3 fF (22.3%), no crosstalk delay analysis
   check_shift_paths on build/pnr/10_eco_clock.odb: PASS, 3271 pins
   handoff: views of build/pnr/10_eco_clock.odb in build/handoff_eco2, all read back

It took 53 min 59 s and ended with status 0. The three final DEFs are byte
for byte those of the working build (8_eco 00464f74..., 9_eco_drop_clear
d8a4e0fb..., 10_eco_clock ebacd739...), so releases 1.1 and 1.2 rebuild
unchanged, and every record check passed (16 of 16 for each configuration).
In the clone the lock check had no reference; it passes from the project
folder. CI (``.ci/run``, empty HOME, 4 threads) passed on 009b895 in
6 min 18 s, with the FIFO reset proof. Release 1.3 is not signed off as a
release: every check passes but the two goals that hold target 4's setup
clause, which stand in signoff/pending. Release 1.2 stays the signed-off
release.

The targets
===========

Targets 1 to 3 and most of 4 are met; target 4's clause on setup at the
typical corner is not (below, and signoff/pending). Figures are at the slow
corner by sign-off's parasitics unless named, from the sign-off run of the
final layout in the working build (its DEF, sha256 ebacd739..., is the one
the release run rebuilds).

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
     - Release 1.3
     - Met
   * - 1: transition at every pin of the smp, dec and hclk trees, func,
       at most 0.50 ns at ss_100C_1v60
     - dec 0.664 (clock_region_dec_0's load), 0.553 (dec root's loads),
       0.512 (clock_region_dec_9); smp 0.461; hclk 0.290
     - dec 0.454 (clock_region_dec_1's loads); smp 0.461; hclk 0.290
     - yes
   * - 2: every SRAM clock pin at most 150 ps at tt_025C_1v80
     - clk1 of metric buffer macros 0 to 3: 279, 206, 224, 173 ps; slot
       buffer macro 2: 201 ps; all clk0 70 ps or less
     - clk1 58, 56, 78, 84 ps and 80 ps; every pin 84 ps or less
     - yes
   * - 3: dec insertion at most 3.40 ns over every sink; smp and hclk no
       later than release 1.2
     - dec 3.206 (macro 2 clk1); smp 3.160; hclk 2.030 (2.030311)
     - dec 3.314 (macro 1 clk1); smp 3.160; hclk 2.030 (2.030458)
     - yes, hclk 0.15 ps later below the reports' 1 ps resolution
   * - 4: read order +0.05 ns or more, slow and fast, func and capture
     - metric buffer macro 0: +0.023 (slow), +0.049 (fast)
     - +0.105 or more at the fast corner, +0.200 or more at the slow one
     - yes
   * - 4: register skew within the specification and at most 20 ps over
       release 1.2 per domain
     - smp 0.260, dec 0.328, hclk 0.171 (slow)
     - smp 0.260, dec 0.301, hclk 0.171 (slow); every mode and corner
       within 1 ps of release 1.2 or better
     - yes
   * - 4: worst setup and hold per mode and corner at most 10 ps worse
     - func and capture setup at tt 4.5273 ns
     - 4.4417 ns at tt (85.6 ps worse); ff 8.2 ps worse; ss 1.3 ps better;
       every hold within 0.6 ps
     - no (func and capture at tt)
   * - 4: SIGNOFF PASS in func, shift and capture at ss, tt and ff
     - PASS
     - every check passes but the two goals that encode the clause above:
       SIGNOFF OPEN with them pending
     - no, by that clause only

``make check-clocks CLOCK_TARGETS=release_1_3`` holds targets 1 to 4's
clock figures on sign-off's parasitics, in every mode at the slow, typical
and fast corners. On the release 1.2 database it fails, as it should:

.. code-block:: text

   FAIL func slow    dec_clk_gen transition_ns 0.664 limit 0.500  worst antload44/A on clock_region_dec_0_net;
        3 nets over the limit: clock_region_dec_0_net 0.664, clock_root_dec_net 0.553, clock_region_dec_9_net 0.512
   FAIL func typical u_metric_buffer.g_sram[0] clk1_transition_ns 0.279 limit 0.150
        (and g_sram[1] 0.206, g_sram[2] 0.224, g_sram[3] 0.173, u_slot_buffer.u_sram_2 0.201)
   FAIL func slow    u_metric_buffer.g_sram[0] order_dout1_ns 0.023 limit 0.050 (capture mode the same)
   FAIL func fast    u_metric_buffer.g_sram[0] order_dout1_ns 0.049 limit 0.050 (capture mode the same)
   check-clocks: FAIL on build/pnr/9_eco_drop_clear.odb

and passes on the release 1.3 database in all nine mode and corner runs.

What was wrong
==============

``make clock-stages`` on release 1.2, with the sign-off SPEF, gave the nets
that the ECO changes (ss_100C_1v60; length in um, capacitance in fF from the
SPEF, delay and slews in ns; coupling as a share of the net's capacitance):

.. list-table::
   :header-rows: 1

   * - Net driver
     - Release 1.2: cell, length (met3/met4), cap, delay, load slew, coupling
     - Release 1.3
   * - clock_root_dec
     - clkbuf_16, 2,000 (1,900/96), 309.5, 0.477, 0.553, 14%
     - clkbuf_16, 1,456 (1,287/144), 256.6, 0.464, 0.424, 22%
   * - clock_trunk_dec_1_0 (1_1, 1_2 alike)
     - clkbuf_16, 669, 158.9, 0.600, 0.271, 9%
     - clkbuf_16, 1,285, 220.6, 0.598, 0.362, 20%
   * - clock_region_dec_0 (clk0 of metric buffer macro 0)
     - clkbuf_16, 2,527 (1,422/1,089), 352.4, 0.574, 0.664, 14%
     - clkbuf_16 on the root, 1,376 (21/1,354), 199.0, 0.579, 0.326, 15%
   * - clock_region_dec_1 (clk0 of macro 1)
     - clkbuf_16, 1,836, 288.8, 0.565, 0.495, 30%
     - clkbuf_16 on the root, 1,650, 277.3, 0.648, 0.454, 34%
   * - clock_region_dec_9 (clk0 of macro 3, one register leaf)
     - clkbuf_4, 619, 109.8, 0.662, 0.512, 46%
     - clkbuf_8, 620, 104.1, 0.530, 0.291, 42%
   * - clk1 of metric buffer macro 0: clock_read, then (new) clock_pin
     - one clkbuf_16, 1,336 to the pin, 170.4, 0.472, 0.428
     - 1,236 to the new buffer (0.313), then 96 to the pin (0.094)
   * - clk1 of macro 1: clock_read, clock_order
     - 13 um between them, then 756 to the pin (0.324)
     - 666 (0.247), then 102 to the pin (0.091)
   * - clk1 of macro 2
     - 10, then 1,153 to the pin (0.363)
     - 904 (0.206), then 248 to the pin (0.127)
   * - clk1 of macro 3
     - 13, then 781 to the pin (0.250)
     - 509 (0.142), then 260 to the pin (0.129)
   * - clk1 of slot buffer macro 2
     - 9, then 1,011 to the pin (0.318)
     - 782 (0.234), then 257 to the pin (0.128)

The dec root is limited by its driver: a clkbuf_16 gives 0.475 ns at its
output into the 310 fF of wire, so no wire change alone gets its loads
under 0.50 ns. The two far region buffers stood at the hub and drove 1.8 and
2.5 mm to the clk0 leaves of metric buffer macros 0 and 1. The clk1 pins
were slow because their last buffer stood at the capture gates with the
whole wire behind it. Over all clock nets, coupling is 21.8% of the clock
wire capacitance at the slow corner in release 1.2 and 22.3% in release
1.3 (dec 20.7% and 22.3%, smp 22.1% in both, hclk 26.2% and 26.3%; the
clock-stages coupling tables); no crosstalk delay analysis is made.

The layouts
===========

Each trial is a run of the ECO stage (seconds) and a sign-off run of
parasitics, slack, clocks and electrical (about 2 min), then the release
1.3 clock check on sign-off's parasitics. The tree figures are at the slow
corner, the setup figure is the worst of func mode at tt_025C_1v80 against
release 1.2's 4.5273 ns.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - dec insertion
     - worst dec transition
     - tt setup
     - Result
   * - 1
     - the plan: repeaters halfway on the dec root and both far clk0 nets
     - 3.693
     - not measured
     - -126.8 ps
     - the root repeater adds 0.26 ns to every dec sink (registers 2.705 to
       2.967 ns at their earliest); rejected
   * - 2
     - trunk buffers moved back along the root (1,650 um) instead
     - 3.511
     - 0.532 (root)
     - -140.5 ps
     - root and trunk delays together unchanged; the moved clk1 buffer of
       macro 1 kept two antenna loads on its short net (166 ps at tt)
   * - 3
     - far clk0 region buffers moved onto the root; antenna loads follow
       the long wire
     - 3.474
     - 0.552 (root)
     - -160.0 ps
     - the root wire took 453 um of met1 between held wires: the layer
       adjustments of the main flow left too few met3 tracks
   * - 4
     - no layer adjustment in the ECO's routing
     - 3.462
     - 0.509 (root)
     - -128.3 ps
     - root all on met3; clk1 chains now the latest dec sinks
   * - 5, 6
     - clk1 buffers 400 and then 250 um of wire before the pins, root at
       1,400 um
     - 3.422
     - met
     - -121.9 ps
     - the clk1 chains 0.01 to 0.06 ns faster than with the buffer at the
       pin; macro 1's clk1 still 22 ps over 3.40
   * - 7
     - a copy of each trunk buffer for half its loads
     - 3.436
     - 0.500
     - -127.6 ps
     - the trunk wires, not their loads, set the trunk delay; dropped
   * - 8
     - triple spacing on the rerouted clock nets
     - 3.449
     - met
     - -127.1 ps
     - coupling did not fall (the rule broke at 61 places); dropped
   * - 9, 10
     - rerouted clock nets at single width on met3 (no rule, then double
       width and spacing kept on met4 only)
     - 3.345, 3.328
     - 0.570, met
     - -71.1, -81.7 ps
     - the met3 runs stop stepping to met4 every 27 um (root wire delay
       0.116 to 0.063 ns); on met4 the single-width channel wire of
       clock_region_dec_1 was too slow, hence the rule there; hclk 1 ps
       later through coupling to the rerouted root
   * - 11
     - as 10 with double spacing on met3 as well
     - 3.321
     - met
     - -87.9 ps
     - every clock target met
   * - **12 (kept)**
     - as 11, the trunk point taken along the wire's graph
     - **3.314**
     - **0.454**
     - **-85.6 ps**
     - every clock target met
   * - 13, 14
     - macro 0's first clk1 buffer moved 300 and 600 um along its wire,
       the new one halfway to the pin
     - 3.330, 3.400
     - met
     - -57.2, -57.6 ps
     - macro 0's clk1 edge 141 ps at tt (9 ps under target 2); dropped
   * - 15
     - as 12, and every buffer and inverter on macro 0's read paths within
       0.2 ns of its worst doubles its drive (39 cells)
     - 3.314
     - met
     - -37.6 ps
     - fast corner setup 11.4 ps worse, 70 nets routed again; dropped

What was changed
================

``build/pnr/reports/10_eco_clock_changes.txt`` lists every change; the
stage log gives each place. No cell of release 1.2 was removed, and none
but these moved or changed size:

.. list-table::
   :header-rows: 1

   * - Cell
     - Change
     - Reason
   * - clock_trunk_dec_1_0, 1_1, 1_2
     - moved from x 1,988 to 1,394 um, onto the root wire 1,400 um from the
       root buffer
     - shorter root wire (target 1), same stage count
   * - clock_region_dec_0, clock_region_dec_1
     - moved from the hub onto the root wire above macros 0 and 1 (x 788
       and 1,394 um); input from the root instead of a trunk
     - their wires run only down the channels (target 1); one stage fewer
   * - clock_region_dec_9
     - clkbuf_4 to clkbuf_8, 17 um from its place
     - 619 um of wire (target 1)
   * - clock_order cells of metric buffer macros 1, 2, 3 and slot buffer
       macro 2
     - moved from the capture gates onto their wires, 102 to 260 um before
       the pin; antload31 and antload57 reconnected to macro 1's first
       clk1 buffer's output
     - sharp clk1 edges (target 2), same stage count
   * - clock_pin_u_metric_buffer_g_sram0_u_sram_u_macro_clk1 (clkbuf_16)
     - added, 96 um of wire before macro 0's clk1
     - sharp edge (target 2) and read order (target 4); gives macro 0 the
       clk1 stage count of the others

One cell was added (goal 25, the review's estimate before the first layout:
four ECO cells, 6 to 13 antenna cells, up to 5 hold cells), none removed,
ten moved, one of which was also resized. The stage routed 17 nets again and held the
other 21,612, clock and signal, as special nets while the router ran; it
fails if a held wire changes, and none did. Sign-off counted
18 nets rerouted (goal 70, the review's estimate of 45 to 60 with
router neighbours, or about 18 with every other net held). No change needed
new base layers beyond the added cell, the resized cell and the moved
cells; the antenna loads' reconnection and the rerouting are metal only. No
timing repair ran: no path failed.

Stage counts: every dec register sits five cells below the controller, as
before. The clk0 pins of metric buffer macros 0 and 1 now sit one stage
nearer (root, region, leaf), so their write clocks come 0.57 and 0.36 ns
before the earliest dec register (2.147 and 2.351 against 2.712 ns);
their write paths keep 7.2 and 8.0 ns of setup slack at the slow corner
(8.2 and 8.7 ns in release 1.2).
Every metric buffer clk1 is two buffers below its region buffer, macro 0
included now. On smp, slot buffer macros 0 and 1 keep three clk1 cells
below their region and macro 2 two, as in release 1.2.

Insertion, skew and read order
==============================

Sign-off parasitics, func mode (capture is the same for smp and dec):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, slow / fast
     - Release 1.3, slow / typical / fast
   * - smp insertion, all sinks
     - 3.160 / 1.155
     - 3.160 / 1.739 / 1.155
   * - dec insertion, all sinks
     - 3.206 / 1.216
     - 3.314 / 1.860 / 1.234
   * - dec registers
     - 2.705 to 3.033
     - 2.712 to 3.013 / 1.490 to 1.665 / 0.978 to 1.096
   * - hclk insertion
     - 2.030 / 0.723
     - 2.030 / 1.092 / 0.723
   * - register skew smp, dec, hclk
     - 0.260, 0.328, 0.171 / 0.115, 0.129, 0.042
     - 0.260, 0.301, 0.171 / 0.155, 0.176, 0.073 / 0.116, 0.118, 0.042
   * - read order, metric buffer macros 0 to 3 (slow)
     - +0.023, +0.189, +0.152, +0.155
     - +0.332, +0.290, +0.214, +0.200
   * - read order, metric buffer macros 0 to 3 (fast)
     - +0.049, +0.107, +0.091, +0.094
     - +0.149, +0.137, +0.108, +0.105
   * - read order, slot buffer macros 0 to 2 (slow / fast)
     - +0.348, +0.342, +0.135 / +0.148, +0.142, +0.089
     - +0.348, +0.343, +0.257 / +0.148, +0.142, +0.131

The flow's own extraction (``make check-clocks`` without sign-off's SPEF)
puts release 1.3's dec insertion at 3.533 ns (registers 3.220 ns at most), over the specification's
3.5 ns, as it put release 1.2's at 3.484 ns against sign-off's 3.206. The
two extractors disagree on the long clock wires: on release 1.2's dec root
ours gives 382 fF and 357 ohm, sign-off's 286 fF and 1,024 ohm. The release
1.3 check judges the specification's limits and the targets on sign-off's
SPEF, since sign-off is the project's judge; the flow's figure is listed
here and in the README as a weakness (review CK-2).

The setup miss
==============

Metric buffer macro 0 had one clk1 buffer, whose read order was +0.023 ns at
the slow corner and +0.049 ns at the fast one, and whose pin edge was
279 ps at tt. Targets 2 and 4 need a second buffer near the pin, which
brings the order to +0.149 ns at the fast corner. The read data then leaves
later, and the macro's read paths become the worst setup paths of func and
capture mode at the typical corner:

.. code-block:: text

   setup_slack_func_tt_025C_1v80_ns     4.5273 (1.2)   4.4417 (1.3)   -85.6 ps
   u_metric_buffer.g_sram[0].u_sram.u_macro/dout1[20] -> u_metric_buffer.word_metrics[20]$_DFF_PP0_/D
   slack at tt, per macro's worst read path: 4.5883 -> 4.4416 (macro 0); others within 13 ps or better

Read order and read setup trade one for one. The order at the fast corner
must stay at +0.05 ns or more, and the setup clause allows macro 0's clk1 at
most about 0.07 ns later at tt than in release 1.2, which leaves a window of
about 20 ps at the fast corner, less than the spread between the layouts
above. Layouts 13 to 15 tried to close it (57.2 ps at best, at the cost of
target 2's margin) and were dropped. The two goals of the sign-off
configuration that hold this clause fail, and stand in signoff/pending with
the reason, so the ECO's verdict is SIGNOFF OPEN; release 1.2 stays the
signed-off release.

Also in this release
====================

``make check-fifo-reset`` proves that ``u_fifo.write_bin`` without its
asynchronous reset changes no output of the FIFO, for the RTL of release
1.1 and the patched copy of release 1.2. The equivalence tool compares the
FIFO's RTL with a copy whose pointer has lost its reset, with the registers
free rather than paired one to one, both clocks, every reset and input free,
and glitches on clocks and resets not looked for (``tools/fifo_reset.yaml``).
The same run must report a difference when the synchronous clear is removed
as well (at ``drop_count[0]``) and when the hold never blocks (at
``pop_data[0]`` or ``drop_count[0]``), or the check fails; any other end
(no answer, a crash, a missing tool) fails too. It takes about 9 s and runs
in CI and in ``make signoff``. A first version of the proof used a miter
in Yosys and ABC; it was replaced once the project's equivalence tool was
seen to do it (``tools/README.rst`` gives what was tried).

``flow/eco_cones.py`` keeps its miters in ``build/eco/eco_cones`` instead of
the system's temporary folder; its output for release 1.2 is unchanged.

What was not checked
====================

- No crosstalk delay analysis on any clock net; only coupling shares.
- The flow's own extraction puts dec over 3.5 ns (above); the targets rest
  on sign-off's.
- hclk's latest arrival is 0.15 ps later than in release 1.2 (2.030458
  against 2.030311 ns), through coupling to the rerouted dec root; the
  check compares at the reports' 1 ps.
- SRAM figures rest on the typical-only SRAM view; the SRAMs are black boxes
  in DRC and LVS; metal density is not checked.
