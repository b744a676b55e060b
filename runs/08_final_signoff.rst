==========================================
08 Final sign-off run and RTL freeze
==========================================

The layout built by ``make`` at commit 459e58e (the ECO that drives the long
read-order chain wires), judged by the whole sign-off command with
``--record`` (build/so_final, 33 minutes at 10 cores). The same commit's flow
rebuilt the layout byte for byte (8_eco.def compared equal).

Report, verdict per check::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  corners      15 of 15 items passed
    PASS  slack        78 of 78 items passed
    PASS  power        6 of 6 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       33 of 33 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          32 of 32 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppmr_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notes that the report prints with its verdicts:

- paths that touch the SRAMs are estimates, because their timing view is
  typical only; power and IR drop are estimates for the same reason;
- equivalence and the RTL comparison hold scan_en at 0; 430 of 9,406 compare
  points of the RTL comparison rest on 20,000 random cycles, not on a proof;
- crossings lists the reset bypass in test mode and the static BURST counts
  as taken on their reason, not verified;
- drc did not check density; lvs treats the SRAMs as black boxes.

.. list-table:: Main figures (runs/signoff.csv)
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack
     - +0.480 ns (capture, ss_100C_1v60); func +1.187 ns
   * - worst hold slack
     - +0.109 ns (ff_n40C_1v95)
   * - placed cells, cell area
     - 20,398, 219,912 um2
   * - utilization
     - 48.3%
   * - power, IR drop
     - 113.4 mW, 0.048%
   * - mutants caught, general and control draws
     - 96.7%, 90%
   * - coverage, lines and branches
     - 100%, 99.4%

The project's own checks on the same layout: check-scan, check-clock-ctrl,
check-xprop and check-shift-paths pass. check-clocks passes skew (0.24, 0.28
and 0.09 ns) and the SRAM read order (+0.30 ns or more) at both corners in
every mode, and fails the insertion delay at the slow corner (smp 5.63 ns,
dec 6.73 ns against 3.5 ns), which stands in signoff/pending after the three
attempts of records 04 and 06.

RTL freeze
==========

The RTL has not changed since commit 10baa8f, and none of these runs called
for a change, so RTL freeze is declared at that commit. It synthesizes to
14,287 cells with 2,953 registers and 154,986 um2 of cells (219,912 um2
after placement, scan, the clock trees and repair), beside 1,991,769 um2 of
SRAM macros. At 46% the outline is a 2:1 core of 3,055.3 x 1,528.6 um in a
die of 3,075.6 x 1,550.4 um. Later RTL changes need a reason from a report, a
review or a failing test.
