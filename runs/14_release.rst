==============
14 Release 1.0
==============

One ``make signoff THREADS=8`` from a clean clone of commit 16b093e, which
holds the design, flow, testbench and documents of release 1.0. It rebuilt
everything from the RTL to the GDS, ran the sign-off command, the project's
own checks and ``make handoff`` with its read-backs, and took 17 min 43 s.

.. code-block:: text

   SIGNOFF PASS ppmr_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN PASS: 8 chains, 1749 shifts, each scan_out gave the pattern back after its chain length
   CLOCK_CTRL PASS: 8 shift-capture-shift cases, exact burst at full rate, idle domain silent
   XPROP PASS: no unknown control output after reset, metrics known on all 256 records
   check-clocks: FAIL on build/pnr/8_eco.odb
   check_shift_paths on build/pnr/8_eco.odb: PASS, 3136 pins
   handoff-faults: every read-back failed on its broken views
   handoff: views of build/pnr/8_eco.odb in build/handoff, all read back

The record check compared the run's figures with runs/signoff.csv, which
run 13 wrote, and passed. Of the 124 figures of the report, only the RTL
simulation time differs from run 13; the final DEF and every line of the
clock check are identical. The worst paths, the clock figures and the RTL
comparison are therefore those that record 13 gives. The lock check had no
reference in the clone; it passed from the project folder on the same
limits file.

The block is not signed off: ``make check-clocks`` fails on the insertion
delay of smp_clk (4.271 ns) and dec_clk (5.775 ns) at the slow corner, as in
signoff/pending. Every other check of the run passed.

CI (``.ci/run``, with an empty HOME and 4 threads, beside this run) passed
on the same commit in 2 min 57 s: the function checks with mutants and
coverage, the flow through global placement with its checks, the
equivalence of the placed netlist with the RTL (verdict
EQUIVALENT) and the early sign-off run.

The commit that adds this record (b4fbae9) differs from 16b093e only in
README.rst, runs/14_release.rst and runs/index.rst. Release 1.0 is named by
commit 16b093e, since a clone carries no tag.
