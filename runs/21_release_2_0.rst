==============================================
21 Release 2.0: the 100 MHz grade, laid anew
==============================================

Release 2.0 is a new layout of release 1.5's function with smp_clk at
10.0 ns, in release 1.5's outline, pins and macro placement. It is made by
the flow's own scripts with the grade's settings (``flow/grade_100mhz.tcl``,
``make r20-gds``), builds in the fixes of releases 1.1 to 1.5, and needs no
clock or power ECO. One database is signed off against the grade's limits
(``signoff/ppmr_rx_100mhz.toml``) and against the specification's 80 MHz
limits (``signoff/ppmr_rx_r20_80mhz.toml``). Releases 1.1 to 1.5 keep their
scripts and rebuild their final DEFs byte for byte.

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit f449a85 (the release commit; the head of main adds only this
record, the README, the run table and the run's rows of runs/signoff.csv)
rebuilt releases 1.1 to 1.5 and 2.0 and signed off releases 1.5 and 2.0,
in 86 min 40 s. Its verdict lines, shortened, with notes in parentheses:

.. code-block:: text

   SIGNOFF PARTIAL ppmr_rx_eco3: 1 passed          (release 1.4's parasitics only)
   SIGNOFF PASS ppmr_rx_eco4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   check-clocks: PASS on build/pnr/12_eco_insertion.odb  (release 1.5 targets, sign-off's and ours;
                                                           specification on ours)
   fill density: FAIL, 2394 layer windows outside the range over 5 layers and 490 windows
   SIGNOFF OPEN ppmr_rx_100mhz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ppmr_rx_r20_80mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SCAN PASS: 8 chains, 1749 shifts, each scan_out gave the pattern back after its chain length
   CLOCK_CTRL PASS: 8 shift-capture-shift cases, exact burst at full rate, idle domain silent (12.5 ns)
   CLOCK_CTRL PASS: 8 shift-capture-shift cases, exact burst at full rate, idle domain silent (10 ns)
   FAULTS PASS: check-clock-ctrl at 10.0 ns fails on a controller programmed off by one
   XPROP PASS: no unknown control output after reset, metrics known on all 256 records
   SRAM_GATING PASS: func, capture, shift on build/r20/pnr/8_eco.v
   CAPTURE_NETLIST PASS: workload capture_burst dec_reset on build/r20/pnr/8_eco.v
   check-clocks: PASS on build/r20/pnr/8_eco.odb  (specification; release 2.0 on sign-off's; on ours)
   check-datapath: PASS on build/r20/pnr/8_eco.odb with constraints/grade_100mhz, modes func shift
     capture, corners slow fast
   dropin: PASS, 331 items compared, 0 differences, build/r20/pnr/8_eco.def against
     build/pnr/12_eco_insertion.def
   check_plan on 4_place: passed (core 3055.3 x 1528.6 um, utilization 0.471, 8 chains)
   check_shift_paths on build/r20/pnr/8_eco.odb with constraints/ppmr_rx_shift.sdc: PASS
   handoff: views of build/r20/pnr/8_eco.odb in build/handoff_r20, all read back
   fill density: FAIL, 2392 layer windows outside the range over 5 layers and 490 windows
   SPEF_FAULT PASS, SIGNOFF_CLOCK_FAULT PASS, R20_CLOCK_FAULT PASS, HELD_WIRE_FAULTS PASS,
     DROPIN_FAULTS PASS, DATAPATH_FAULT PASS
   CAPTURE PASS on the RTL of releases 1.1, 1.2/1.3 and 1.4/1.5; CAPTURE_MUTANT PASS

All six final DEFs equal the working build's (1.1 00464f7413e3, 1.2
d8a4e0fbe0aa, 1.3 ebacd7398684, 1.4 72f4901cf022, 1.5 fba82655ee0a, 2.0
e2b77d339a23). The run ends non-zero on the two density reports, which are
listed. Lock is not applicable in a clone; ``signoff lock`` passes in the
project folder.

A first release run at a99af4e (86 min) ended the same but for release
1.5's extraction study and stage tables, which compare against release
1.4's parasitics, stage table and net list. Release 1.4's sign-off used to
make them in the same run; b5a0f69 makes them first (``make
release-1-4-tables``) without signing release 1.4 off again. A run at
b5a0f69 stopped at that step, since the patched copy that release 1.4's
configuration reads was not yet made, which f449a85 adds. CI
(``.ci/run``, empty HOME, 4 threads) passed on f449a85 in 12 min 33 s.

Measured first
==============

Release 1.5's layout re-timed at 10 ns on our extraction of the drawn
layout (``make check-datapath`` with the grade's constraints) misses setup
at ss by 1.400 ns. The failing endpoints, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ns)
     - Worst endpoint
   * - u_tracker
     - 93
     - -1.219
     - integral[21]
   * - u_derotator
     - 90
     - -1.306
     - g_lane[5].u_lane.derotated_i[10]
   * - u_slot_energy
     - 38
     - -1.400
     - segment_energy[2][13]
   * - u_decision
     - 13
     - -0.924
     - metric_product[8]
   * - SRAM reads, controllers, ports
     - 0
     -
     -

Every loop stage from E10 to E13 fails (review GR-4), but nothing points at
the architecture: the paths were built for 12.5 ns. Synthesis of the same
RTL for 10 ns gives 15,441 cells (2,957 registers). Placed in release 1.5's
floorplan with the kit's cut resistances, its worst path is -0.049 ns by
the placement estimate with ideal clocks (``flow/report_units.tcl``,
endpoints within 0.5 ns of the clock):

.. code-block:: text

   clock          from               to                  count  worst_ns  worst endpoint
   smp_clk_gen    u_decision         u_decision             10    -0.049  u_decision.metric_product[6]$_DFF_P_/D
   smp_clk_gen    u_derotator        u_derotator            28    -0.035  u_derotator.g_lane[2].u_lane.derotated_i[10]$_DFF_P_/D
   smp_clk_gen    u_tracker          u_tracker              50    -0.003  u_tracker.backward_product[1][20]$_DFF_P_/D
   smp_clk_gen    u_derotator        u_slot_energy           4     0.239  u_slot_energy.segment_i[1][10]$_DFF_P_/D
   smp_clk_gen    u_slot_energy      u_slot_energy           4     0.316  u_slot_energy.segment_energy[0][13]$_DFF_P_/D

So synthesis and repair close the data paths, no stage is added, and the
work of the grade is in the clock trees and the metal fill.

Closure
=======

Each layout below was built from synthesis to GDS (about 5 minutes) and
judged by ``make check-clocks CLOCK_TARGETS=release_2_0`` on our extraction,
``make check-datapath`` and, where noted, sign-off. Insertion is the latest
sink at ss in func, in ns.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - dec / smp insertion
     - Worst tree edge (ss)
     - Capture setup with fill
     - What failed, and the cause
   * - a
     - the flow with port gates at the pins, read buffers at the nearest
       region pin, fill 1.5 um from wires, kit cuts
     - 3.786 / 3.215
     - 0.808
     - -0.561
     - metric buffer macro 0's capture registers spread over 1,500 um toward
       their loads, so one region net carried their gates and its clk1 wire;
       sign-off's electrical check failed on those gates (0.82 ns)
   * - b
     - capture registers held within 60 um of each macro's north edge
     - 3.521 / 3.404 (dec 3.404 on sign-off's)
     - 0.655
     - -0.561
     - the clk0 gate of lower-row macro 0 hung 2,200 um from the dec hub,
       and the dec root drove 1,800 um; a delay cell on macro 0's read wire
       for the fast corner's read order cost 0.2 ns at ss; the capture-mode
       dec_rst_n path (6 mm, 46 buffers) lost 0.42 ns to the fill counted as
       ground
   * - c
     - stock fill spacing, setup margin 0.2 ns, read order margin 0.06 ns,
       a repeater for far regions, dec trunk repeater half way
     - 3.541 / 3.357
     - 0.636
     - -0.216
     - the repeater stood at the loads, so the long wire stayed and the
       stage was added
   * - d
     - repeater half way, setup margin 0.45 ns
     - 3.520 / 3.365
     - 0.466
     - +0.067
     - the extra stage put macros 0 and 1's clk0 at 3.503 and 3.520 ns
   * - e
     - dec regions left among their loads, driven from the trunk
     - rejected at the tree step
     -
     -
     - latest dec register 3.579 ns against 3.388 ns by the tree's estimate
   * - f
     - only regions beyond 2,000 um get the repeater
     - 3.508
     -
     -
     - macro 0's clk0 still behind a repeater
   * - g
     - a far region stands half way on a trunk buffer of its own, no
       repeater
     - 3.480
     - 0.541
     - +0.036
     - clk0 down to 2.88 and 2.93 ns, but five far regions gave the dec root
       eight loads, and balancing had slowed macro 3's read region to a
       clkbuf_8, by its four registers alone, so its clk1 reached 3.476 ns
   * - h
     - balancing counts SRAM clock pins with the registers
     - 3.455 / 3.486
     - 0.534
     -
     - the smp target rose to its clk1 level, and smp skew went to 0.728 ns
   * - j
     - balancing leaves every branch to an SRAM pin at full strength; far
       regions from 1,500 um (one, macro 0's clk0 gate at 2,173 um)
     - 3.424 / 3.364 (sign-off 3.302 / 3.301)
     - 0.482
     - +0.097
     - none; kept

Layout j is release 2.0. It is deterministic: ``make r20-gds`` in another
folder gave the same DEF (sha256 e2b77d339a23).

Figures
=======

Setup and hold in ns, worst slack per mode and corner. Both hold columns
include the asynchronous reset removal checks, which are the worst at ss
(hresetn, func; the data paths' hold at ss is +0.470 ns on sign-off's
parasitics). Sign-off's parasitics leave the fill out. Ours is ``make check-datapath``: the kit's
cut resistances, the fill counted as ground for late paths and left out for
early ones, so that it bounds the fill as laid on the safe side.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, sign-off
     - Setup, ours
     - Hold, sign-off
     - Hold, ours
   * - func, ss
     - +1.088
     - +0.823
     - +0.338
     - +0.305
   * - func, ff
     - +3.602
     - +3.584
     - +0.112
     - +0.100
   * - shift, ss
     - +10.490
     - +10.097
     - +0.312
     - +0.257
   * - shift, ff
     - +16.479
     - +16.419
     - +0.119
     - +0.105
   * - capture, ss
     - +0.490
     - +0.097
     - +0.317
     - +0.292
   * - capture, ff
     - +3.602
     - +3.584
     - +0.112
     - +0.100

Sign-off at 80 MHz on the same database gives setup +3.513 ns (func, ss)
and +2.990 ns (capture, ss) and the same hold. The worst capture path at
100 MHz is the dec_rst_n recovery path of review GR-7, bounded by 10.0 ns.

Clocks, ``make check-clocks CLOCK_TARGETS=release_2_0`` (func and capture,
ss unless stated):

.. list-table::
   :header-rows: 1

   * - Target
     - Ours
     - Sign-off's
   * - smp insertion, at most 3.45 ns ours and 3.40 ns sign-off's
     - 3.364 (slot buffer macro 2's clk1)
     - 3.301
   * - dec insertion, the same limits
     - 3.424 (metric buffer macro 2's clk1)
     - 3.302
   * - hclk insertion, at most 3.0 ns
     - 2.043
     - 1.992
   * - skew smp, dec, hclk (0.6, 0.6, 0.8 ns)
     - 0.326, 0.355, 0.190
     - 0.349, 0.339, 0.178
   * - tree pins, at most 0.50 ns
     - 0.479, 0.482, 0.299
     - 0.454, 0.495, 0.272
   * - SRAM clock pins at tt, at most 150 ps
     - 0.100 or less on all 14
     - 0.100 or less on all 14
   * - read order, +0.05 ns or more at ss and ff
     - +0.142 or more at ss, +0.057 or more at ff
     - +0.144 or more at ss, +0.057 or more at ff
   * - sign-off's SPEF belongs to the layout (review IN-11)
     -
     - 23,932 nets matched

The specification's own configuration of the check passes too. Power on
the workload is 115.68 mW at 100 MHz (SRAMs 86.75 mW with the grade's
11.25 mW a macro at full activity, clock 10.11 mW) and 93.39 mW at 80 MHz,
against release 1.5's 93.27 mW; the static IR drop is 0.055% on the worst
rail. Synthesis for 10 ns by unit: derotator 5,978 cells, tracker 3,411,
slot energy 1,940, FIFO 1,631, decision 1,415, link 665, registers 399,
16,190 logic cells in all (``make r20-units``); 22,458 cells are placed.
Metal density per 700 um window stays under the kit's minimum as in
release 1.5, and the tables give the change against release 1.5 (met2's
mean falls by 1.5 points, the others by less than 0.3).

.. image:: ../doc/images/ppmr_rx_r20_layout.png
   :width: 600

The picture (``make r20-picture``) shows the capture regions above each
macro, the port gates beside the macro clock pins and the dec trunk with its
far region toward lower-row macro 0.

What failed or went unchecked
=============================

- The locked bench's acquisition run fails at 10 ns on RTL and on both
  netlists. It reads STATUS and then FREQ_WORD 60 ns apart and takes them
  from one status update, and at 10 ns the status set changes between the
  two reads. It passes at 12.0 ns and longer. The mutant and coverage runs
  need it and are not judged at 10 ns. All three are listed in
  signoff/pending, so the 100 MHz verdict is SIGNOFF OPEN, and target 1 is
  not met at 100 MHz; it is met at 80 MHz, where the same runs pass.
- Metal density is under the kit's minimum (listed). Fill spacing by each
  path's slack was not built; the stock 3 um spacing stays.
- Three margins are thin: dec insertion 26 ps on our extraction, the dec
  tree edge 5 ps on sign-off's parasitics, and read order at ff 7 ps.
- No crosstalk analysis. The data-path check bounds the fill by ground;
  it does not model coupling to switching nets.
- The 3.40 ns insertion bound of the sign-off branch has not been seen
  failing on a real layout (no release exceeds it); the branch is seen
  failing on release 1.2's other figures.
- The held-wire check is seen failing on wires changed after the router
  ran, not on a wire that a real router moved.
- Release 2.0 was not reviewed again after its layout. The review rows
  GR-1 to GR-8 are of the plan, with release 1.5's layout as the test case.
