==============================================================
24 Release 2.3: crosstalk bound and clock margins
==============================================================

Release 2.3 is release 2.2's routed database with a cell ECO for both
grades (``make r23-eco``, ``flow/eco_margin.tcl``) and its metal fill laid
again (``make r23-fill``), signed off by ``signoff/ppmr_rx_r23_100mhz.toml``
and ``signoff/ppmr_rx_r23_80mhz.toml``. The plan is in :doc:`../doc/plan`,
section Release 2.3.

Two runs
========

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 848e571 rebuilt every release from the RTL in 1 h 46 min 42 s. Its
verdicts, shortened:

.. code-block:: text

   SIGNOFF PASS ppmr_rx_eco4: 29 passed                       (release 1.5)
   SIGNOFF FAIL ppmr_rx_r23_100mhz: 28 passed; failed: electrical
   SIGNOFF FAIL ppmr_rx_r23_80mhz: 28 passed; failed: electrical
     fail slew/func/ss_100C_1v60: 2 pins over; worst u_sample_in.slot_data[76]$_DFF_P_/D
       0.7748 ns (at most 0.75), input5394/X 0.7743 ns
   fill rules: PASS, 71 rules on 5 layers, 7961692 fill shapes
   fill keep-outs: PASS, 7961692 fill shapes against build/r23/pnr/fill_keepouts.txt
   density compare: FAIL, met4 38 of 490 windows in range, reference 39
   check-crosstalk: PASS at 100 MHz and at 80 MHz
   datapath reference: PASS at 100 and at 80 MHz against release 2.2
   check-clocks: PASS (specification); FAIL (release 2.3 targets, as listed)
   dropin: PASS, 331 items compared, 0 differences
   CLOCK_REACH PASS (release 2.0's tree, smp region 0 kept as built)
   CROSSTALK_FAULT PASS; COUPLING_FAULT PASS; CLOCK_REACH_FAULTS PASS;
     DENSITY_COMPARE_FAULT PASS; FILL_RULES_FAULTS PASS: 42 cases;
     METAL_ONLY_FAULTS PASS: 10 cases; KEEPOUT_FAULT PASS; REFERENCE_FAULT PASS
   CAPTURE PASS on every release's RTL; CAPTURE_MUTANT PASS; STATUS_READS PASS;
     RESET_PHASES PASS: 160 reset runs

Every older final DEF equals its record (1.1 00464f7413e3, 1.3
ebacd7398684, 1.4 72f4901cf022, 1.5 fba82655ee0a, 2.0 e2b77d339a23, 2.2
b4fc2eb36ac9), so the edits to the tree step, the ECO procedures and the
Makefile left them as they were. Release 2.3's DEF at 848e571 is
f2fb6f72f10d. The scan flush, the controller runs and their planted fault
at both grades, X propagation, SRAM gating, the read capture check on the
netlist, the shift path check and the hand-off views passed on it. One
planted-fault case failed for want of input: the coupling bound's case
with its default paths, which still named release 2.2's sign-off SPEF
(commit db8ad0f moves them to release 2.3's); the same case with release
2.3's paths passed in the same run.

Sign-off failed on one cell. The dlygate4sd3_1 that the ECO put before
slot_data[76] drives about 50 fF of wire, and its edge reached 0.775 ns at
ss against the 0.75 ns limit. The trial layouts had not been through a
whole sign-off with the final cell table. Commit 90cd8d0 gives that one pin
a clkdlybuf4s50_2, which drives 30 fF with a 0.27 ns edge at ss and is
still 0.37 ns at ff, where the pin's bound hold slack had been 0.225 ns;
ad500ec takes the moved and resized counts from the new change report (39
moved, 60 resized). The second run took a clone of ad500ec with a copy of
the first run's builds of every other release, so only release 2.3's
stages were built again (``make r23-eco``, ``make r23-gds``), then both
sign-off runs with ``--record``, the crosstalk check at both grades and the
density compare. Its DEF is 365fb7ad6401. The other own checks of release
2.3 ran in the first run only, on the layout that differs by that cell.

Its verdicts:

.. code-block:: text

   SIGNOFF PASS ppmr_rx_r23_100mhz: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS ppmr_rx_r23_80mhz: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   check-crosstalk: PASS at 100 MHz and at 80 MHz
   density compare: FAIL, met4 38 of 490 windows in range, reference 39

Results by target
=================

Figures on our extraction are the first run's unless the second is
named; the two layouts differ in one cell and its two nets.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - 1. Crosstalk bound: setup at ss, hold at ss and ff, both grades
     - met. 100 MHz: setup +0.109 (func), +0.061 ns (capture), hold
       +0.021 ns (func and capture, ff), +0.023 ns (shift, ff). 80 MHz:
       setup +2.534 ns, the same holds. Release 2.2 on the same check:
       setup -0.102 ns (capture, 27 endpoints), hold -0.046 ns (25) and
       -0.015 ns (shift)
   * - 2. dec tree edge at most 0.45 ns at ss
     - sign-off's parasitics 0.448 ns (macro 2's read region net; release
       2.2 0.495 on macro 1's clk0 region net), met. Ours 0.483 ns on the
       root net, not met (release 2.2 0.482). Bound 0.623 and 0.567 ns
   * - 2. Insertion at most 3.40 ns (smp, dec) and 3.0 ns (hclk) at ss
     - sign-off's: smp 3.299, dec 3.306, hclk 1.993 ns, met. Ours: smp
       3.362, hclk 2.038 ns met; dec 3.424 ns, not met (release 2.2
       3.424). Bound: smp 3.564/3.546, dec 3.633/3.682, hclk 2.097/2.126
       ns (sign-off's/ours)
   * - 2. Read order at least 0.10 ns at ss and ff
     - at ss met (0.14 ns or more). At ff not met on metric buffer macros
       0 to 2 (0.058, 0.057, 0.069 ns) and slot buffer macro 1 (0.075 to
       0.076 ns), on both extractions, unchanged from release 2.2. Bound at
       ff 0.030 to 0.113 ns
   * - 2. SRAM clock pins at most 150 ps at tt
     - met: 100 ps or less (sign-off's), 95 ps (ours)
   * - 3. Far-region rule for any region count
     - met (GR-10): the hub-buffer branch holds the reach; the planted
       case fails the old behaviour; every frozen release rebuilt to its
       DEF
   * - 4. Fill by the kit's rules, keep-outs, density windows
     - fill rules and keep-outs met on 7,961,692 squares. Density not met
       by one window: met4 has 38 windows in range where release 2.2 has
       39 (met1 12, met2 127, met3 14, met5 0 as before). The window at (1120, 910) um went from 0.3504 to 0.3495 in both runs;
       the ECO's new wires and the classes of its nets keep a little more
       fill out there. Listed in signoff/pending
   * - 5. Sign-off at both grades
     - met in the second run (ad500ec): SIGNOFF PASS at 100 MHz and at 80 MHz,
       29 checks each, [frozen] from release 2.2 (39 moved and 60 resized
       cells, 20 added, within the goals), power 115.70 and 93.40 mW, setup
       +0.490 and +2.990 ns, hold +0.113 ns, each within 10 ps of release
       2.2 or better. The first run (848e571) failed electrical on one slew
   * - 6. Netlist equal to the RTL, bench on it at both grades
     - sign-off's equiv and rtl checks prove the final netlist against the
       synthesized one and the RTL, and its gatesim runs the bench on it,
       at each grade. Our own eqcheck on the routed netlist of a trial
       ended inconclusive (the flow's cloned clock gates leave 288
       registers without a partner); it stays on the placed netlist in CI

Power on the workload at 848e571: 115.70 mW (100 MHz) and 93.40 mW
(80 MHz), against release 2.2's 115.67 and 93.38. Sign-off setup +0.490 ns
(100 MHz, capture) and +2.990 ns (80 MHz), hold +0.113 ns.

What the ECO changed
====================

``flow/eco_margin.tcl`` removed the fill and fill cells, then changed 118
cells: 58 cells before data pins taken to slow delay cells (every
sample_data input and two FIFO scan inputs), 20 dlygate4sd1_1 added before
register-driven data pins, two reset-path buffers taken to buf_8, and macro
1's clk0 region buffer moved 450 um out along its wire. The cells that grew
were placed again at the nearest free site among the held wires, inside
their region where they have one. It routed 161 nets again, held every
other wire (the check that held wires are unchanged passed) and found 0
antenna nets and 0 routing markers. The router warned of metal inside the
spacing of a non-default rule at 4 places, the first on
clock_trunk_dec_1_0_net, where release 2.0's ECO had one. The fill stage
found 654 clock, 176 reset-path and 1,698 timing nets with release 2.2's
classes joined, and every DEF section but FILLS equals the ECO's.

What failed or went unchecked
=============================

- Sign-off of 848e571 failed on one slew (above); the second run is the
  release's sign-off.
- The dec root edge and dec insertion on our extraction, and the read order
  at ff on both, miss; a new tree is needed (plan, Clock margins). Listed in
  signoff/pending.
- Density: one met4 window fewer in range than release 2.2. The windows
  under the minimum stay listed as in release 2.2.
- The crosstalk bound is a bound: no timing windows and no aggressor
  alignment. The hold inputs lean on the timer giving no common path
  credit to a port budget's reference pin (37 ps on the worst one).
- The commit of the crosstalk check quoted figures of an older working
  copy of release 2.2 (XT-14); this record gives the release's.
- The second run repeated only release 2.3's stages, sign-off, the
  crosstalk check and the density compare; its other own checks are the
  first run's.
