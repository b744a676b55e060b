==========================================
17 Release 1.2: DROP_COUNT clear as an ECO
==========================================

Release 1.2 lets software clear DROP_COUNT with a 32-bit write to 0x028,
which release 1.1 answered with ERROR. The write raises a clear flag that
the configuration set carries to the smp domain, like the load-frequency
flag, so STATUS.CONFIG_BUSY and the existing handshake and crossing
declarations cover it. The change is made the way a closed layout is
changed: release 1.1's RTL, bench and scripts stay as they are, and
``make`` still rebuilds its database (final DEF byte for byte that of
record 16). The RTL patch (``eco/drop_clear_rtl.patch``, 38 lines added and
18 removed in ``ppmr_regs``, ``ppmr_fifo`` and ``ppmr_rx``) and the bench
patch (``eco/drop_clear_bench.patch``: 734 lines added and 9 removed in the
testbench, 53 and 5 in ``model/make_cases.py``, and the acquisition case
files that it generates) are applied to a copy by ``make eco-src``, and
``flow/eco_function.tcl`` copies the changed cones into the routed release
1.1 database.

Two clean-clone runs of ``make signoff THREADS=8`` decided the release. The
first, at commit 5e64208 with ``SIGNOFF_ARGS=--record``, rebuilt release 1.1
and signed it off, then built release 1.2 from it and signed that off, and
wrote the figures of both configurations to runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS ppmr_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SCAN PASS, CLOCK_CTRL PASS, XPROP PASS; check-clocks: PASS on build/pnr/8_eco.odb
   check_shift_paths on build/pnr/8_eco.odb: PASS, 3267 pins
   handoff: views of build/pnr/8_eco.odb in build/handoff, all read back
   SIGNOFF PASS ppmr_rx_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SCAN PASS: 8 chains, 1749 shifts, each scan_out gave the pattern back after its chain length
   CLOCK_CTRL PASS: 8 shift-capture-shift cases, exact burst at full rate, idle domain silent
   XPROP PASS: no unknown control output after reset, metrics known on all 256 records
   check-clocks: PASS on build/pnr/9_eco_drop_clear.odb
   check_shift_paths on build/pnr/9_eco_drop_clear.odb with constraints/ppmr_rx_shift.sdc: PASS, 3271 pins
   handoff-faults: every read-back failed on its broken views
   handoff: views of build/pnr/9_eco_drop_clear.odb in build/handoff_eco, all read back

It took 39 min 44 s and ended with status 0. Release 1.1's final DEF is
byte for byte that of record 16, and release 1.2's that of the working build
whose figures are given below. In the clone the lock check had no reference;
it passes from the project folder on the same limits file. CI (``.ci/run``,
empty HOME, 4 threads) passed on the same commit in 6 min 45 s, with the
ECO's function checks (bench, mutants 30 of 30 and 20 of 20, coverage) on
the patched copy.

A second mutant draw then found a survivor that a better test could catch
(below), and commit bef897a adds that test to the bench patch; nothing else
changes, and the layouts stay as they were. The release run is the second
clean-clone run, at bef897a, without ``--record``, so that both record checks
compare with the figures of the first:

.. code-block:: text

   SIGNOFF PASS ppmr_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN PASS, CLOCK_CTRL PASS, XPROP PASS; check-clocks: PASS on build/pnr/8_eco.odb
   check_shift_paths on build/pnr/8_eco.odb: PASS, 3267 pins
   handoff: views of build/pnr/8_eco.odb in build/handoff, all read back
   SIGNOFF PASS ppmr_rx_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SCAN PASS, CLOCK_CTRL PASS, XPROP PASS; check-clocks: PASS on build/pnr/9_eco_drop_clear.odb
   check_shift_paths on build/pnr/9_eco_drop_clear.odb: PASS, 3271 pins
   handoff: views of build/pnr/9_eco_drop_clear.odb in build/handoff_eco, all read back

It took 39 min 44 s and ended with status 0. Both record checks passed, both
final DEFs are byte for byte those of the first run, and the ECO's mutants
check caught 30 of 30 and 20 of 20 with the new bench. CI passed on bef897a
in 7 min 5 s.

Finding the changed cones
=========================

Synthesis of the patched RTL restructures logic far from the change: a
comparison of each register's fan-in cone by structure flagged 1,277
registers. ``flow/eco_cones.py`` therefore compares function. It simulates
the patched netlist and the database's netlist on the same random values at
every register output, macro output and input port, with scan_en and
test_mode at 0, and then proves every endpoint that looks unchanged with a
SAT run on a miter of the two (ABC). Random values missed response_wait and
response_error, whose new function differs only for a write to exactly
0x028 with a 32-bit size; the SAT runs gave two counterexamples, which joined
the values, and the third round proved the rest. The copy of a cone stops at
any database net with the same values; the patched database is proved equal
to the patched netlist at every changed endpoint in the same way.

.. code-block:: text

   endpoints compared: 4533, changed: 19; the other 4514 proved unchanged, and the patch proved at every changed endpoint
   new registers: 4 (write_select[10], clear_pending, held_clear, cfg_clear_drops)
   cells copied: 56; database nets used by value: 27

The 19 changed endpoints are the 16 bits of ``u_fifo.drop_count``,
``u_regs.config_dirty``, ``response_wait`` and ``response_error``.
The equivalence tool, tried first on the patched RTL against the release 1.1
netlist, stopped at its first differing output (hreadyout), so it could not
list them.

The ECO layout
==============

The stage removes the fill cells and metal fill, adds the copied gates and
the four registers as scan flops, rewires the 19 register inputs and removes
the 30 gates that were left without a load. Each new register joins the
clock leaf, reset and scan enable of the nearest register on the same clock
and reset, goes into that register's scan chain just ahead of it, and is
placed beside it; new gates go to the mean of their loads. Every other cell
is locked during legal placement. All 650 clock nets whose pins did not
change are held while the router runs, new cells keep 2 um clear of their
wires, and the stage fails if any held wire changed. Electrical repair then
runs on the ECO's nets alone, with every other net and every release 1.1
cell kept as it is, and the touched nets are routed again, with antenna
repair, fill and the router's own checks.

Five layouts were judged on the way; each failure led to the next:

.. list-table::
   :header-rows: 1

   * - Version
     - Result
     - Change that followed
   * - cells at the mean of all their pins, no held wires, no repair
     - sign-off electrical failed: 11 pins over the slew limit at
       ss_100C_1v60 (worst an ECO gate's input, 1.957 ns against 0.75) and
       input5256/X at 106.6 fF against 81.5, a port buffer whose net now
       runs 600 um to the new decode; the router moved a dec clock leaf
       beside a new cell, +1 ps of dec insertion
     - repair of the ECO's nets; clock nets held while routing
   * - every clock net held as a special net
     - the router stopped (DRT-0073): a new gate had its pins under a held
       wire
     - blockages over the held wires near new cells during legal placement
   * - repair free to resize
     - repair swapped input5256 for a larger cell, which moved it: sign-off
       frozen failed on placement
     - every release 1.1 cell kept during repair, so it buffers instead
   * - gates at their loads, registers at the mean of all their pins
     - held_clear ended far from its clock leaf: 460 ps of clock slew at
       the typical corner on 16 pins of that leaf, 0.999 ns on its scan
       enable, and hold fell to +0.064 ns
     - registers placed beside the register that lends them its leaf
   * - kept
     - every check passes; the register port's paths keep 5.940 ns of
       slack where release 1.1 had 6.248 ns (5.703 ns with cells at the
       mean of all their pins)
     -

.. image:: ../doc/images/ppmr_rx_eco_drop_clear_close.png
   :width: 600

The picture (``make eco-picture``, ``flow/eco_picture.tcl``) marks the ECO's
cells and their nets: the register file's band on the left, with the new
decode, write_select[10], clear_pending and held_clear, and the FIFO's band
on the right, with the new count logic and cfg_clear_drops.

Figures
=======

From the ECO's sign-off report (``build/signoff/ppmr_rx_eco1/report.json``):

.. code-block:: text

   frozen: pins, pin_order, outline 0 changes; placement, clock_tree 0 changes beyond frozen.except
   goals: cells_added 71 (at most 80), nets_rerouted 197 (at most 200)
   equiv: 2959 of 2959 registers' next states proved equal to the synthesised netlist
   rtl: 2594 of 2959 registers' next states proved equal to the RTL (365 compare points on random cycles)
   coverage: 703 of 703 lines, 324 of 324 branches; mutants 30 of 30 and 20 of 20 caught
   gatesim: every run passes from seed1, seed2, seed3, ones

Release 1.1 figures are those of the same run's release 1.1 sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - [frozen]: pins, pin order, outline, placement, clock tree
     - 
     - kept; 30 cells removed and 4 flops added, as listed
   * - cells added, removed, resized, moved (sign-off)
     - 
     - 71 (goal 80), 30, 0, 0
   * - nets routed again (sign-off)
     - 
     - 197 (goal 200)
   * - setup, func and capture, ss / tt / ff
     - +1.239 / +4.527 / +4.839 ns
     - +1.237 / +4.527 / +4.839 ns
   * - setup, shift, ss / tt / ff
     - +11.220 / +15.131 / +16.773 ns
     - +11.226 / +15.134 / +16.776 ns
   * - hold, func, ss / tt / ff
     - +0.261 / +0.186 / +0.102 ns
     - +0.262 / +0.188 / +0.102 ns
   * - hold, capture, ss / tt / ff
     - +0.238 / +0.174 / +0.102 ns
     - +0.237 / +0.175 / +0.102 ns
   * - hold, shift, ss / tt / ff
     - +0.238 / +0.149 / +0.102 ns
     - +0.237 / +0.150 / +0.103 ns
   * - register port, worst input to register (flow extraction, ss)
     - +6.248 ns
     - +5.940 ns
   * - insertion smp, dec, hclk (slow, ``make check-clocks``)
     - 3.290, 3.483, 2.094 ns
     - 3.291, 3.484, 2.098 ns
   * - skew smp, dec, hclk (slow)
     - 0.279, 0.396, 0.174 ns
     - 0.279, 0.396, 0.176 ns
   * - SRAM read-order margin, slow and fast
     - +0.062, +0.058 ns or more
     - unchanged on every macro
   * - placed cells, synthesized cells
     - 19,817, 14,287
     - 19,858, 14,259
   * - power, IR drop
     - 116.87 mW, 0.048%
     - 116.88 mW, 0.048%
   * - scan chains
     - chain 4 371, chain 7 157 flops
     - chain 4 372, chain 7 160 flops

The dec tree's cells and wires are those of release 1.1, which the ECO
stage checks, yet its insertion grows by 1 ps and a few unchanged paths move
by up to 2.5 ps (the worst setup path among them). The sign-off path reports
show the capacitance of unchanged nets moving by a fraction of a femtofarad:
the new wires and the metal fill, which the stage removes and draws again,
couple to them. The register port loses 0.31 ns to the new decode of a
DROP_COUNT write, which the hand-off timing model shows as a worse input
setup (doc/integration.rst); no timing round was run, because no path needs
one.

What failed or went unchecked
=============================

- The first four layouts above failed as listed; none is kept.
- Random simulation alone took two registers as unchanged; only the SAT
  proofs of ``flow/eco_cones.py`` and sign-off's equivalence check stand
  behind the cone list.
- The size goals were set from the cone count and the first layout's count
  of rerouted nets (135 by the stage's own count), before the first sign-off
  run that judged them, not from a separate review estimate. Sign-off counts
  197 nets routed again, against the goal of 200, because it also counts
  neighbours that the router moved.
- Review rows EC-1 and EC-5 stay as release 1.1 had them.
- A second mutant draw (``--seed 2``) on 5e64208 left two survivors in
  release 1.1 logic. ``u_decision.scale_load`` stuck at 1 reloads the gain
  every cycle, which changes metric 15 of the symbol before a METRIC_SCALE
  change, and only when symbols follow with no guard slots (legal at the
  sample bus). The acquisition run of bef897a sends ten such symbols around
  a METRIC_SCALE write and catches it (record 323: metric 15 is 63 where 47
  was expected); the draw then catches 30 of 30 and 19 of 20.
  ``u_fifo.write_bin`` never reset cannot change a port: while the smp reset
  is low, and for at least 12 cycles after it, the FIFO's hold blocks every
  push and the pointer is cleared synchronously, so it equals the reset
  value whenever it is used. An induction proof of that, run beside the
  design, is not part of the repository.
- The bench's drop-in-the-clearing-cycle check rests on the pipeline timing
  of the reference model, some bounds of the clear run are the bench's own
  tolerances, and only the nominal clock frequencies were run.
- No crosstalk analysis; no metal density check; SRAMs black boxes in DRC
  and LVS, as for release 1.1.

A third ``make signoff THREADS=8``, from a clean clone of the commit that
added this record (8c47df5, which differs from bef897a only in README.rst,
runs/17_release_1_2.rst and runs/index.rst), gave the same verdicts:
``SIGNOFF PASS ppmr_rx: 29 passed`` and ``SIGNOFF PASS ppmr_rx_eco1: 30
passed``, both with their record checks, every own check passing on both
databases, and the same two final DEFs. It took 47 min 46 s.
