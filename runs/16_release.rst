==============
16 Release 1.1
==============

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 2c7b9b8, which holds the designed clock trees of record 15 with their
documents. It rebuilt everything from the RTL to the GDS, ran the sign-off
command, the project's own checks and ``make handoff`` with its read-backs,
and took 19 min 19 s.

.. code-block:: text

   SIGNOFF PASS ppmr_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SCAN PASS: 8 chains, 1749 shifts, each scan_out gave the pattern back after its chain length
   CLOCK_CTRL PASS: 8 shift-capture-shift cases, exact burst at full rate, idle domain silent
   XPROP PASS: no unknown control output after reset, metrics known on all 256 records
   check-clocks: PASS on build/pnr/8_eco.odb
   check_shift_paths on build/pnr/8_eco.odb with constraints/ppmr_rx_shift.sdc: PASS, 3267 pins
   handoff-faults: every read-back failed on its broken views
   handoff: views of build/pnr/8_eco.odb in build/handoff, all read back

The block is signed off with this run: the sign-off command passes in func,
shift and capture at the slow, typical and fast corners, and every own check
passes, the clock insertion delay included. The run wrote runs/signoff.csv,
so its record check had nothing to compare with. In the clone the lock check
had no reference either; it passed from the project folder on the same
limits file.

The final DEF is byte for byte the one that ``make all`` built from commit
fb24904 and that the run on the branch in record 15 built, and the clock
check's summary is identical, so the figures of record 15 and of
doc/integration.rst are this run's. In short:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - insertion smp_clk, dec_clk, hclk, slow
     - 3.290, 3.483, 2.094 ns (limits 3.5, 3.5, 3.0)
   * - skew smp, dec, hclk, slow
     - 0.279, 0.396, 0.174 ns
   * - read-order margin, slow and fast
     - +0.062 and +0.058 ns or more
   * - worst setup, hold
     - +1.239 ns (ss), +0.102 ns (ff)
   * - power, IR drop
     - 116.9 mW, 0.048% (typical SRAM view)
   * - cells
     - 14,287 synthesized, 19,817 placed
   * - hand-off constraints against the project's timing, slow
     - at most 0.100 ns more pessimistic

The hand-off Liberty carries the new insertion: its arc from dec_clk to
met_valid at ss_100C_1v60, at the smallest slew and load, is 4.767 ns, where
release 1.0 gave 6.421 ns.

CI (``.ci/run``, with an empty HOME and 4 threads, beside this run) passed
on the same commit in 2 min 53 s: the function checks with mutants and
coverage, the flow through placement with its checks, the equivalence of
the placed netlist with the RTL (verdict EQUIVALENT) and the early sign-off
run.

A second ``make signoff THREADS=8``, from a clean clone of the commit that
added this record (58c2fe9, which differs from 2c7b9b8 only in README.rst,
runs/16_release.rst, runs/index.rst and runs/signoff.csv), checked the
figures just recorded. It gave ``SIGNOFF PASS ppmr_rx: 29 passed``, the
record check included, the same final DEF and the same own checks, and took
18 min 47 s.
