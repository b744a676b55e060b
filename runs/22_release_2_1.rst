===================================================
22 Release 2.1: status reads judged per read
===================================================

Release 2.1 is release 2.0's database, unchanged, with the status reads
specified (:doc:`../doc/interface`, section Status reads) and the testbench
and model judging each read by that rule. The RTL, the constraints and the
layout scripts did not change, and release 2.0's final DEF is rebuilt byte
for byte (e2b77d339a23). The same two configurations sign it off:
``signoff/ppmr_rx_100mhz.toml`` at 100 MHz and
``signoff/ppmr_rx_r20_80mhz.toml`` at 80 MHz.

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 80a8695 (the release commit; the head of main adds only this
record, the README, the run table and the run's rows of runs/signoff.csv)
rebuilt releases 1.1 to 1.5 and 2.0 and signed off releases 1.5 and 2.1 in
79 min 27 s. Its verdict lines, shortened, with notes in parentheses:

.. code-block:: text

   SIGNOFF PARTIAL ppmr_rx_eco3: 1 passed          (release 1.4's parasitics only)
   SIGNOFF PASS ppmr_rx_eco4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   fill density: FAIL, 2394 layer windows outside the range over 5 layers and 490 windows
   SIGNOFF PASS ppmr_rx_100mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ppmr_rx_r20_80mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   fill density: FAIL, 2392 layer windows outside the range over 5 layers and 490 windows
   CAPTURE PASS on the RTL of releases 1.1, 1.2/1.3 and 1.4 to 2.1; CAPTURE_MUTANT PASS
   STATUS_READS PASS: acquisition of the RTL of releases 1.4 to 2.1 at 12.5 10.0 ns,
     at least 350 status reads judged
   FAULTS PASS (10 lines): five planted faults, each at 12.5 and 10 ns
   STATUS_UNIT PASS: ppmr_regs of the RTL of releases 1.4 to 2.1 at 12.5 10.0 ns
   FAULTS PASS (4 lines): 1 ns smp_rst_n pulses missed, one-stage request synchronizer

Every other own check of runs/21 passed again on both releases (scan,
controller, X propagation, SRAM gating, read capture on the netlists,
clock checks on both extractions, data path with the fill, drop-in compare,
shift paths, hand-off views and every planted-fault case). All six final
DEFs equal their records (1.1 00464f7413e3, 1.2 d8a4e0fbe0aa, 1.3
ebacd7398684, 1.4 72f4901cf022, 1.5 fba82655ee0a, 2.0 and 2.1
e2b77d339a23). The run ends non-zero on the two density reports, which are
listed. Lock is not applicable in a clone; ``signoff lock`` passes in the
project folder. CI (``.ci/run``, empty HOME, 4 threads) passed on the same
commit in 13 min 0 s.

Why the 100 MHz grade was open
==============================

Release 2.0's bench read STATUS and then FREQ_WORD, 60 ns apart, and
required LOCK and the word to come from one loop state within a window of
48 smp lines back and 8 ahead of the check's line. The hclk side takes both
from one snapshot, but two reads can fall on either side of a new one. At
10 ns they did (``make status-reads-old-check``, the bench of commit ecef352
with a probe, kept as ``tests/status_reads/old_check_10ns.log``):

.. code-block:: text

   11071.7 ns: status register loads the snapshot of 11015.0 ns: LOCK 0, FREQ_WORD 65192
   11172.7 ns: STATUS read 0x00000000, data phase from 11171.7 ns
   11231.7 ns: status register loads the snapshot of 11175.0 ns: LOCK 1, FREQ_WORD 65181
   11232.7 ns: FREQ_WORD read 0x0000fe9d, data phase from 11231.7 ns
   BENCH FAIL: acquisition at 11252.7 ns: FREQ_WORD/LOCK read 65181/0 at cycle 1012,
     expected one of 65184/0 65192/0 65181/1 65163/0

Each read was right; the pair came from two snapshots. The interface said
only that status follows "with a delay of a few hclk cycles", so the fault
was in the specification and the check, not in the design.

The rule
========

The interface now derives, from the four synchronizer crossings of the
handshake, that a read returns the status register at the hclk edge that
starts its data phase, whose snapshot was taken more than 2 Th and at most
8 Th + 6 Ts before that edge (40 to 235 ns at 80 MHz, 40 to 220 ns at
100 MHz), and that no read returns an older snapshot than a read before it.
It also states that LOCK changes one smp_clk edge before FREQ_WORD (E12 and
E13, seen in simulation: 16 LOCK changes at E12 and 492 word changes at E13
in acquisition at both periods), the consistent read FREQ_WORD, STATUS,
FREQ_WORD, the reads after each reset and the DROP_COUNT clear bound per
grade (227.5 and 210 ns, under 240). The review added the 3-cycle minimum
smp_rst_n pulse, the hresetn exception and the 12-cycle bound after a
restart (below).

Changes to the model and the bench
==================================

.. list-table::
   :header-rows: 1

   * - Function
     - Change
     - Reason
   * - ``loop_allowed``, ``LOOP_LAG`` (model)
     - removed
     - a fixed window of lines relative to the check's line cannot follow a
       rule in time, and was set at 12.5 ns
   * - ``loop_states`` (model)
     - writes each candidate's loop states as (earliest line, latest line,
       FREQ_WORD, LOCK): LOCK at E12 and the word at E13 of every update,
       restarts and resets with the lines between which the handshakes put
       them; drops an update that an smp reset cuts between E12 and E13
     - the bench judges each read against the states that its own window
       can hold; the new-LOCK, old-word state exists for one edge
   * - ``restart_wins``, ``restart_spans`` (model)
     - a load on a symbol's E12 edge wins over that symbol's update; a load
       on E13 or a span over an update edge stops the model
     - the tracker's load wins (review ST-9); the model must not guess
   * - ``RESEND_LINES`` (model)
     - derived from the periods of both grades (14 lines)
     - it was 20, wider than the rule gives (ST-13)
   * - ``snapshot_ages``, ``write_status_bounds`` (model)
     - the rule's bounds as a function of the periods, written per grade
       into ``tests/cases/status_12500.hex`` and ``status_10000.hex``
     - the only expected files that depend on the period
   * - ``lock_checks`` (model)
     - a loop check 6 lines after each LOCK change of the acquisition run
       (16 checks added, none removed; item table 64 to 128 entries)
     - the check of LOCK against its word was reached by chance (ST-11)
   * - ``write_expected`` (model)
     - the loop states follow the existing sections of each ``.exp``, with
       an index word per candidate; LOOP_CHECK items lose their unused
       in-traffic flag
     - every other section and case is unchanged
   * - ``load_status_bounds`` (bench)
     - loads the bounds of the run's period and fails if the file is
       missing or names another hclk period
     - a check that cannot run must fail
   * - ``line_time``, ``transfer_phase`` (bench)
     - the time of the smp edge that takes each line, and of the hclk edge
       that starts each read's data phase
     - the rule is in time, and the windows differ by grade
   * - ``state_in_window``, ``line_edge`` (bench)
     - a state is in a read's window if an smp edge at least one period
       after its first edge, and not after the next state's, lies in
       [D - oldest, D - 2 Th); a restart at a paused line counts once the
       pause's set is acknowledged
     - discrete edges, as the review asked (ST-13); spans stay
       conservative
   * - ``reads_allowed``, ``judge_reads`` (bench)
     - every read of a check must match a state in its own window, in
       non-decreasing state order; the candidate elimination is unchanged
     - the rule's two statements, per read and per pair
   * - ``loop_check`` (bench)
     - STATUS then FREQ_WORD as before, then FREQ_WORD, STATUS, FREQ_WORD
       back to back until the words agree (at most 4 tries; 2 were needed),
       whose STATUS must match one state on LOCK and word
     - tests the procedure that the interface gives software
   * - ``read_burst`` (bench)
     - its 40 FREQ_WORD reads are judged the same way
     - they are status reads too
   * - ``wait_config_idle``, ``hclk_reset_and_write``, ``add_read`` (bench)
     - the LOCK bit of every poll in traffic is judged; after each hresetn a
       STATUS and a FREQ_WORD read follow the DR-8 transfers and are judged
       by the hresetn exception (0, or up to the low time plus 11 Th + 6 Ts)
     - reads that no check judged (ST-10)
   * - ``finish_run`` (bench)
     - prints the status reads judged, which ``check-status-reads``
       requires to be 350 or more
     - a run that judges nothing must not pass (ST-12)

The drop-clear bench of releases 1.2 to 2.1 (``eco/drop_clear_bench.patch``)
was rebuilt on the new base; its drop-clear lines are unchanged.

Windows at 12.5 ns before and after:

.. list-table::
   :header-rows: 1

   * - Window
     - Release 2.0's bench
     - Release 2.1's bench
   * - Anchored at
     - the check's line, for both reads
     - each read's data phase edge
   * - Width
     - 56 lines (700 ns) and the state before
     - 195 ns (15.6 lines); 180 ns (18 lines) at 10 ns
   * - LOCK against the word
     - one state
     - each read on its own, and the consistent read on one state

Seen failing
============

``make check-status-reads`` runs acquisition on the RTL of releases 1.4 to
2.1 at both periods (422 and 419 reads judged), and
``make check-status-reads-faults`` plants each fault in a copy of that RTL:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - First failure, 12.5 ns
     - First failure, 10 ns
   * - FREQ_WORD one LSB off in the snapshot
     - FREQ_WORD read 65409, window 3496.7 to 3691.7 ns
     - FREQ_WORD read 65409, window 3011.7 to 3191.7 ns
   * - hclk side keeps its first snapshot
     - FREQ_WORD read 0
     - FREQ_WORD read 0
   * - snapshot one handshake late
     - FREQ_WORD read 65338 (read burst)
     - FREQ_WORD read 65395
   * - FREQ_WORD after STATUS returns the snapshot before
     - older loop state than a read before it (65283)
     - older loop state than a read before it (65395)
   * - LOCK from the snapshot before its word's
     - STATUS read LOCK 0 between FREQ_WORD reads 65181
     - STATUS read LOCK 0 between FREQ_WORD reads 65161

An acquisition case with its loop checks and read bursts removed judged 2
reads and failed ``check-status-reads``. The review's case of an smp reset
placed before a symbol's E13 edge failed the bench with the earlier model
and passes with the corrected one at both periods.

The unit bench (``make check-status-unit``) drives the status crossing of
``ppmr_regs`` with the tracker, each snapshot numbered by its edge:

.. list-table::
   :header-rows: 1

   * - Part
     - 12.5 ns (rule)
     - 10 ns (rule)
   * - Age of 10,016 reads over an hclk phase sweep
     - 42.5 to 195.0 ns (40 to 235)
     - 50.0 to 200.0 ns (40 to 220)
   * - 100 smp_rst_n pulses of 60 to 120 ns
     - none missed, fresh snapshot within 119.6 ns (122.5)
     - none missed, within 108.1 ns (110)
   * - 100 hresetn pulses, age until the second copy
     - low time plus 261.0 ns (295)
     - low time plus 258.0 ns (280)
   * - Old loop read after CONFIG_BUSY reads 0, 12 FREQ_INIT writes and 12
       hresetn pulses
     - up to 5 hclk cycles (none from 12)
     - up to 5 cycles (none from 12)
   * - Consistent reads with equal words, LOCK paired right
     - 298 of 400
     - 292 of 400

``make check-status-unit-faults`` sees it fail with 1 ns smp_rst_n pulses
(5 and 15 of 100 missed) and with a one-stage request synchronizer (ages of
34.7 and 33.4 ns). The first statement of the hresetn exception (low time
plus 8 Th + 6 Ts) failed this bench at both grades: the copy due just after
hresetn falls is lost, so the held snapshot can be 3 hclk cycles older. The
rule now says 11 Th + 6 Ts.

Review
======

A reader with no part in the change read the rule, the model's windows and
the check against ``ppmr_regs`` and the tracker, with directed simulations
of each case (review ST-1 to ST-14). The design faults are in the RTL's
handling of short smp_rst_n pulses: one under about 10 ns can be missed by
the hclk side, and one up to 18 ns long can leave the status handshake
copying every 2 to 3 hclk cycles, where a copy can meet a change of the
snapshot. The database is frozen, so the interface requires smp_rst_n to
stay low for 3 hclk cycles and each sign-off configuration's reason for the
snapshot crossing states that condition. The other rows changed the rule
(hresetn exception, the 12-cycle bound after a restart, undefined reads in
the first cycles of an smp reset, the consistent read's span), the model
and the bench, as the table above gives.

Also in this release
====================

Review GR-11: the top-level make now drops a FLOW_GRADE that comes from the
shell. With FLOW_GRADE=flow/grade_100mhz.tcl exported, a fresh build at 4
threads gave the recorded final DEFs of every release, and the previous
Makefile did not:

.. list-table::
   :header-rows: 1

   * - Release
     - Fixed make, grade exported
     - Previous make, grade exported
   * - 1.1
     - 00464f7413e3
     - 10d4bb83900f
   * - 1.2
     - d8a4e0fbe0aa
     - c261da9b2398
   * - 1.3
     - ebacd7398684
     - 8d4973096587
   * - 1.4
     - 72f4901cf022
     - 8f3ad4d54915
   * - 1.5
     - fba82655ee0a
     - fb0f68d25360
   * - 2.0, without the variable
     - e2b77d339a23
     - not run

The previous make first differs at the floorplan, where it read the grade's
constraints and placed 11 regions instead of 4, and exits 0 with no message.

The two ``tool:`` rows were tried again with sign-off 1.6d on release 2.0.
Its SPEFs of the layout with and without the 968,264 fill shapes differ
only in their date line, where our extraction gives the signal nets 4.5 to
11.6% less capacitance by layer without the fill. It gives the 0.6 um met3
and met4 clock wires 0.236 and 0.232 ohm/um, the flow's extraction 0.115
and 0.117; on the dec root that is 189 ohm more and 41.5 fF less. Both rows
stay.

Runs/21 ended by saying that release 2.0 was not reviewed again after its
layout. That was wrong: rows GR-9 to GR-12 are a review of the layout, its
flow changes and its record, made once the layout existed.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, this run)
     - 2.1 at 100 MHz
     - 2.1 at 80 MHz
     - 1.5
   * - Verdict
     - PASS
     - PASS
     - PASS
   * - Setup, worst over modes at ss
     - +0.490 ns
     - +2.990 ns
     - +1.238 ns
   * - Hold
     - +0.112 ns
     - +0.112 ns
     - +0.103 ns
   * - Symbol rate on the workload
     - 5.000 Msymbols/s
     - 4.000 Msymbols/s
     - 4.000 Msymbols/s
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Power on the workload
     - 115.67 mW (115.68 in runs/21)
     - 93.38 mW (93.39)
     - 93.26 mW (93.27)

Timing, clock and layout figures are those of runs/21 to the digit, since
the database and the constraints are the same. Power moved by 8 to 13 uW
because the workload run now makes the extra status reads of its loop
check.

What failed or went unchecked
=============================

- The RTL can miss an smp_rst_n pulse under about 10 ns and can be left
  with a fast status handshake after one up to 18 ns; release 2.1 states a
  3-cycle minimum instead of changing the frozen layout. No project bench
  applies the fast-handshake case; the review's directed simulation does.
- A status register that hresetn does not clear, and a copy one hclk cycle
  early, pass the top-level bench (the second at 10 ns); the unit bench
  catches both. DROP_COUNT one snapshot late passes acquisition and is
  caught by drop_clear at 12.5 ns and smp_reset at 10 ns only.
- Reads in the first three hclk cycles of an smp reset are not tested.
- The hclk_reset run fails at 10 ns with the bench's hclk offset at 4.9 or
  14.2 ns, since an smp edge then takes the cut set; this predates
  release 2.1 and is not changed.
- The rest stands as in runs/21: metal density under the kit's minimum,
  the two ``tool:`` rows, releases 1.1 to 1.4 over 3.5 ns of dec insertion
  on our extraction, no crosstalk analysis, thin clock margins, reviews
  GR-9 and GR-10.
