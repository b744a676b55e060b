============================================================
23 Release 2.2: metal fill by the kit's rules
============================================================

Release 2.2 is release 2.1's routed database with its metal fill laid again
by the kit's fill rules, a metal-only ECO signed off at both grades
(``signoff/ppmr_rx_r22_100mhz.toml``, ``signoff/ppmr_rx_r22_80mhz.toml``).
Every cell, wire, via, power shape and pin equals release 2.1's; the plan is
in :doc:`../doc/plan`, section Release 2.2.

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit a7c60c1 (the release commit; the head of main adds this record, the
README, the run table, the run's rows of runs/signoff.csv, the density
picture, the fill power target and the pending rows' results) rebuilt every
release from the RTL and signed off releases 1.5 and 2.2 in 2 h 23 min 21 s. Its
verdict lines, shortened:

.. code-block:: text

   SIGNOFF PASS ppmr_rx_eco4: 29 passed           (release 1.5)
   SIGNOFF PASS ppmr_rx_r22_100mhz: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS ppmr_rx_r22_80mhz: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   fill rules: PASS, 71 rules on 5 layers, 7953165 fill shapes; 791.9 s with 4 threads
   fill density: FAIL, 2258 layer windows outside the range over 5 layers and 490 windows
   fill windows: FAIL, 181 layer windows out of range that the densest fill brings in range
   check-clocks: PASS (specification; release 2.2 targets on sign-off's and on our extraction)
   datapath reference: PASS at 100 and at 80 MHz against release 2.1
   fill keep-outs: stopped after 40 min (see below)
   handoff: views of build/r22/pnr/9_fill.odb in build/handoff_r22, all read back
   FILL_RULES_FAULTS PASS: 42 cases; METAL_ONLY_FAULTS PASS: 10 cases
   KEEPOUT_FAULT PASS; REFERENCE_FAULT PASS (setup 1 ns under fails in all six)
   CAPTURE PASS on every release's RTL; CAPTURE_MUTANT PASS
   STATUS_READS PASS; FAULTS PASS (22 lines: nine planted faults at both grades,
     four unit-bench cases)
   RESET_PHASES PASS: 160 reset runs at 12.5 and 10 ns over 16 phases

All final DEFs of releases 1.1 to 2.1 equal their records (1.1
00464f7413e3, 1.3 ebacd7398684, 1.4 72f4901cf022, 1.5 fba82655ee0a, 2.0 and
2.1 e2b77d339a23), and release 2.2's is b4fc2eb36ac9. The run ends
non-zero on the density reports of releases 1.5 and 2.2, which are listed,
and on the keep-out check that was stopped. Every other own check of the
run passed: scan, controllers at both grades, X propagation, SRAM gating,
read capture on the netlist, clock checks in three configurations, the
data path at both grades, the drop-in compare, shift paths, hand-off views
and every planted-fault case.
CI (``.ci/run``, empty HOME, 4 threads) passed on a7c60c1 in 19 min 13 s.

The run's keep-out check (``flow/check_fill_keepouts.py`` as at a7c60c1,
one search per class and layer) had not finished after 40 minutes and was
stopped, which the run counts as a failure. It is rewritten as one boolean
a layer (commit 0638725); on the run's own GDS it passes in 40 s (0 um2 of
fill inside any keep-out on every layer) and fails a keep-out planted over
one met3 square.

Results by target
=================

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.1
     - Release 2.2
   * - 1. Windows under the minimum, met1 to met5 (of 490)
     - 490, 472, 482, 458, 490
     - 478, 363, 476, 451, 490; of them beyond the densest fill 442, 289,
       450, 406, 490, and kept under by the clearances 36, 74, 26, 45, 0.
       None over the maximum. Not met (signoff/pending)
   * - 1. Density min, max, mean, met1
     - 0.159, 0.297, 0.240
     - 0.244, 0.356, 0.302
   * - met2
     - 0.150, 0.435, 0.253
     - 0.237, 0.529, 0.316
   * - met3
     - 0.069, 0.426, 0.158
     - 0.086, 0.434, 0.191
   * - met4
     - 0.082, 0.471, 0.200
     - 0.085, 0.451, 0.209
   * - met5
     - 0.356, 0.380, 0.373
     - 0.335, 0.380, 0.366
   * - 1. Sign-off's density deck
     - not run
     - passes at both grades (whole-die maximum only)
   * - 2. Metal only
     - 
     - every DEF section but FILLS equal, netlist equal; [frozen] passes;
       drop-in compare with release 1.5: 0 differences. Met
   * - 3. Fill rules, keep-outs
     - 13,082 and 14,005 squares of 0.4 um on met3 and met4 (under the
       minimum area), 2 um squares 0.3 um apart
     - 7,953,165 squares, every one by the kit's rules and clear of every
       class keep-out. Met
   * - 4. Setup at ss, 100 MHz, func and capture (ours)
     - +0.823, +0.097
     - +0.835, +0.253
   * - 4. Setup at ss, 80 MHz
     - +3.248, +2.597
     - +3.260, +2.753
   * - 4. Hold, func ss and ff; shift ss and ff; capture ss and ff (both
       grades)
     - +0.305, +0.100; +0.257, +0.105; +0.292, +0.100
     - +0.320, +0.101; +0.267, +0.106; +0.313, +0.101
   * - 4. Insertion over every sink, ss (ours): smp, dec, hclk
     - 3.364, 3.424, 2.043
     - 3.363, 3.423, 2.038. Met
   * - 4. Tree transition ss, SRAM clock pins tt, read order ss and ff,
       register skew ss
     - within the targets
     - 0.482 ns, 95 ps, +0.142 and +0.057 ns, 0.355 ns. Met
   * - 5. Sign-off, func, shift, capture at ss, tt, ff
     - PASS at both grades
     - PASS at both grades; every setup and hold figure equals release
       2.1's (its SPEFs are release 2.1's, see below). Met
   * - 6. Sign-off's power on the workload
     - 115.67 mW (100 MHz), 93.38 mW (80 MHz)
     - 115.67 mW, 93.38 mW
   * - 6. Fill's added capacitance and power (ours, fill as ground, against
       no fill; an upper bound)
     - 30.7 pF, 0.81 mW at 100 MHz, 0.67 mW at 80 MHz
     - 63.8 pF, 1.51 mW at 100 MHz, 1.23 mW at 80 MHz (``make
       r22-fill-power``)

Sign-off's extraction leaves the fill out: its SPEFs of release 2.2 at ss,
tt and ff equal release 2.1's but for the date line, with 7,953,165 fill
shapes against 968,264, so no sign-off figure moved. Both ``tool:`` rows
hold and name this run. Sign-off counts one rerouted net in a DEF whose NETS
and SPECIALNETS equal release 2.1's line for line; the goal allows one,
with that reason.

.. image:: ../doc/images/ppmr_rx_r22_density.png
   :width: 440

Density windows of release 2.2 (``make r22-picture``), met1 at the top,
each block a 700 um window at its lower left step: green in range, red
under it, hatched where the densest fill of the kit's squares is under too.


Measured first
==============

Release 2.1's fill followed the platform's rules: squares 3 um from every
other shape and 70 um from the outline, 2 um squares 0.3 um apart, and
0.4 um squares on met3 and met4. On release 2.1's GDS:

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn (mm2)
     - In the SRAMs
     - Fill
     - Fillable, kit's rules
     - Fillable, platform's
     - Windows under, release 2.1
     - Windows under, densest kit fill
   * - met1
     - 0.951
     - 0.438
     - 0.111
     - 1.489
     - 0.141
     - 490
     - 442
   * - met2
     - 0.528
     - 0.438
     - 0.774
     - 2.335
     - 0.874
     - 472
     - 289
   * - met3
     - 0.236
     - 0.103
     - 0.732
     - 2.289
     - 0.811
     - 482
     - 450
   * - met4
     - 0.265
     - 0.048
     - 0.920
     - 2.293
     - 1.028
     - 458
     - 406
   * - met5
     - 1.095
     - 0
     - 0.654
     - 1.586
     - 1.343
     - 490
     - 490

The densest fill is ``make r22-densest``: the kit's squares, densest first,
with no clearance but the kit's, over release 2.1's drawn metal. The
windows that it leaves under the minimum are those with much SRAM in them:
the seven macros cover 42% of the die and obstruct met1 to met4, with their
own metal at 22%, 22%, 5.2% and 2.4% of the macro. On met5 the straps, 3.2
um every 13.6 um, leave a 4.4 um strip after the 3 um distance, which takes
one row of 3 um squares, so no window passes 0.379.

The fill rules check (``make check-fill-rules``) on release 2.1's GDS found
13,082 and 14,005 squares of 0.4 um on met3 and met4, no size of the kit's
and under the layers' minimum area, and 2 um squares 0.3 um apart on met1
to met4. Sign-off's DRC deck does not read fill, so releases 1.1 to 2.1
carry them.

The first layout laid the kit's fill everywhere with only release 2.1's
clock clearance (3 um on the layer, 1 um above and below). On our
extraction at 100 MHz (``make check-datapath``, fill as ground for late
paths) the capture-mode reset path lost 0.50 ns, func setup 0.13 ns in the
slot energy and decision multipliers, and hold 65 ps (func, ss) through
the hclk root net, which gained 15 fF. By class, the late capacitance rose
5.4% on the clock nets, 15% on the reset path, 25% on the SRAM read paths,
21% on the port paths and 14% on the other nets.

Trial layouts
=============

Each trial ran the stage with one set of clearances and was judged on our
extraction at both corners and on the density windows (100 MHz, ns; "within
reach" counts the windows that the densest fill brings into range and the
trial leaves under, met1 to met4):

.. list-table::
   :header-rows: 1

   * - Clearances (same layer; 1, 2, ... layers away, um)
     - Setup func, capture
     - Hold func ss, ff; shift ss, ff
     - hclk
     - Windows in range, met1 to met4
     - Within reach, missed
   * - release 2.1
     - +0.823, +0.097
     - +0.305, +0.100; +0.257, +0.105
     - 2.043
     - 0, 18, 8, 32
     - 
   * - clocks 3; 1 (release 2.1's), kit's elsewhere
     - +0.690, -0.400
     - +0.240, +0.088; +0.199, +0.085
     - 2.053
     - not measured
     - 
   * - clocks and reset 3 on every layer; timing (worst path per endpoint,
       1.5 ns), SRAM read, ports 3; 1, 1
     - +0.845, +0.381
     - +0.328, +0.106; +0.290, +0.115
     - 2.040
     - 1, 85, 9, 17
     - 261
   * - clocks, reset, timing 3; 1, 1; SRAM read and ports kit's
     - +0.779, +0.248
     - +0.261, +0.095; +0.224, +0.097
     - 2.052
     - 12, 140, 14, 40
     - 167
   * - the review's classes (clock network, timing by driver slack under
       1.2 ns); clocks 3 on every layer, reset and timing 3; 1, 1
     - +0.857, +0.264
     - +0.339, +0.106; +0.291, +0.115
     - 2.038
     - 1, 110, 12, 23
     - 227
   * - kept: clocks 3; 2, 1; reset 3; 1, 1; timing 3; 1
     - +0.835, +0.253
     - +0.320, +0.101; +0.267, +0.106
     - 2.038
     - 12, 127, 14, 39
     - 181

Clock nets 1 um clear on the two layers each side took 44 ps of hold and
9 ps of hclk, past the targets. The kept clearances hold every timing
figure at or over release 2.1's while giving up 181 windows that the
densest fill would bring into range. They stay listed in signoff/pending
as a miss of target 1. On the kept layout the late capacitance against
release 2.1's is -1.1% on the clock network, -4.7% on the reset paths,
-0.7% on the timing class, +23% on the SRAM read paths, +18% on the port
paths and +11% on every other net.

Reset runs over clock phases
============================

hclk_reset, smp_reset and dec_reset now run at 16 offsets of hclk and of
dec_clk, spread over one period from the bench's own phases (1.7 and
3.1 ns), at both grades (``make check-reset-phases``, 160 runs, in ``make
ci`` and ``make signoff``). Before the model changed, the sweep failed
hclk_reset at three offsets (``make reset-phases-old-sweep``, kept as
tests/status_reads/reset_phases_before.log):

.. code-block:: text

   hclk_reset at 12.5 ns, hclk offset 10.45 ns: BENCH FAIL
   hclk_reset at 10 ns, hclk offsets 4.20 and 14.20 ns: BENCH FAIL
     record 201: got decision 9 metrics 000000002fc0000000000000,
     expected decision 9 metrics 0000000019c0000000000000

In those roughly 1 ns windows an smp edge takes the request of the set that
hresetn cuts, so the smp side captures the held set after its reset, and
METRIC_SCALE reads its reset value (0x40) until the default set arrives.
The interface allowed "some fields" at their reset values; it now says
that any mix, every field reset included, can be captured, and only when an
smp_clk edge took the request before hresetn cleared it. The model lists
every outcome that the rule allows, and the bench drops the capturing ones
when no smp edge falls in the window. No run showed an outcome that the
interface rules out, so there is no design finding. Accepting the cut set
at first let sign-off's mutant 21 (config_request never reset) survive
(29 of 30); the window rule catches it again at the default phase at both
grades, and it is planted as ``request_hold``.

The three faults that passed the top-level bench are now caught there
(``make check-status-reads-faults``, both grades): a status register that
hresetn does not clear and a copy one hclk cycle early, by STATUS and
FREQ_WORD reads in the first two data phases after hresetn, which must
read 0 since hresetn clears the status request synchronizer; and
DROP_COUNT one snapshot late, by two bursts of 60 judged DROP_COUNT reads
in the stepped dec reset.

.. code-block:: text

   no_hreset_zero: STATUS 0x00000003 and FREQ_WORD 0x0000fe17 in the first two
     data phases after hresetn rises
   fresh_copy (10 ns): STATUS 0x00000002 and FREQ_WORD 0x0000fe13 ...
   drop_lag (10 ns): DROP_COUNT read 8 with data phase from 319011.7 ns,
     snapshot taken from 318791.7 to 318971.7 ns, expected 9 to 10

What failed or went unchecked
=============================

- Target 1 is not met: 2,077 layer windows are under the minimum even with
  the densest fill of the kit's squares, and 181 more that it would bring
  into range stay under because of the class keep-outs. Both are listed in
  signoff/pending; build/r22/checks/density/windows.txt lists every window
  with its density, fillable area, the area the keep-outs take, the
  densest-fill figure and the figure with its whole fillable area filled.
- Windows start on the 70 um grid from the origin, as the kit's density
  script steps them, so no window sits flush with the north or east edge.
- The clearances were set over four trial layouts, not optimised; a class
  finer than the clock network (the long trunk and root nets only) was not
  tried.
- The fill's added power is an estimate from our extraction with the fill
  as ground, which overstates it.
- No crosstalk analysis; the fill's coupling is judged only as ground.
- Reads in the first three hclk cycles of an smp reset are not tested. The
  cut-set window rule uses a 0.5 ns margin chosen in simulation, not derived
  from the layout's insertion delays.
