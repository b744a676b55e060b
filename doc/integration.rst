=================
Integration notes
=================

``ppmr_rx`` is a hard block for the modem spine, which abuts its north edge.
It has three asynchronous functional clocks (smp_clk, dec_clk and hclk), a
test clock, a reset for each functional domain and full scan in eight chains.
The smp and dec clocks pass through the block's own clock controllers, which
give the at-speed capture bursts, and the insertion figures below count from
the clock pins through them.

Release 2.0, the 100 MHz grade
==============================

Release 2.0 runs release 1.5's function with smp_clk at 100 MHz. It is a new
layout from synthesis on, made for the grade's constraints. It keeps release
1.5's outline and its pins in the same order (``make check-dropin`` compares
the two layouts), so either grade drops into the same place in the spine. A
second sign-off configuration judges the same database against the 80 MHz
limits, so that one layout can serve both grades. dec_clk, hclk and
test_clk keep their frequencies, and the registers, reset behaviour and cycle
counts are those of :doc:`ppmr_rx interfaces <interface>`.

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz grade
     - 100 MHz grade
   * - smp_clk period
     - 12.5 ns
     - 10.0 ns
   * - Sample rate
     - 640 MS/s
     - 800 MS/s
   * - Symbol rate
     - 4 Msymbols/s
     - 5 Msymbols/s
   * - FREQ_INIT and FREQ_WORD, 1 LSB
     - 9765.625 Hz
     - 12207.03125 Hz
   * - Loop bandwidth, reset gains, pulse of 26 LSB
     - 0.92 kHz
     - 1.15 kHz
   * - Loop bandwidth, KP_SHIFT 2, KI_SHIFT 3, pulse of 26 LSB
     - 27.6 kHz
     - 34.5 kHz
   * - smp_clk setup uncertainty
     - 0.375 ns
     - 0.300 ns
   * - Functional and capture constraints
     - ``ppmr_rx_func.sdc``, ``ppmr_rx_capture.sdc``
     - the same names under ``constraints/grade_100mhz/``
   * - SRAM power at full activity, by the specification
     - 9 mW a macro
     - 11.25 mW a macro

The bandwidth and the frequency word scale are derived in :doc:`ppmr_rx
interfaces <interface>`, section Speed grades. The loop gains count per
symbol, so the same LOOP_GAIN gives a 1.25 times wider loop in the 100 MHz
grade. Software that sets FREQ_INIT from a frequency in Hz must use the
grade's LSB.

For an integrator the grades differ in these points only:

- The smp_clk period, and with it the constraints of func and capture mode
  and the timing models of the hand-off. The sample bus keeps its 5.0 ns
  input delay, which leaves the block 5.0 ns of the cycle from its pins to
  its input registers where it had 7.5 ns.
- The capture bursts of the smp controller come at the functional rate, so
  10 ns apart in the 100 MHz grade. The tester's smp_clk must run at 100 MHz
  during capture.
- Power, since the smp domain and the slot buffer switch 1.25 times as
  often. The metric buffer stays on dec_clk.
- The scan chains are stitched on release 2.0's own placement, so patterns
  come from its own chain file. The chain domains and scan ports are
  unchanged.

The DROP_COUNT bound of :doc:`ppmr_rx interfaces <interface>` (a read 12 hclk
cycles after CONFIG_BUSY falls sees the clear) still holds at 100 MHz,
because the fresh snapshot then arrives within 10 + 180 + 60 - 40 = 210 ns.

Status reads return a snapshot up to 235 ns old at 80 MHz and 220 ns old at
100 MHz (longer just after hresetn), and two reads can come from two
snapshots (2.1). After a FREQ_INIT write or a reset, LOCK and FREQ_WORD show
the restarted loop from 12 hclk cycles after CONFIG_BUSY reads 0. After an
smp reset that CONFIG_BUSY read must start 6 or more hclk cycles after
smp_rst_n rises, since CONFIG_BUSY rises on the third hclk edge after the
smp domain leaves reset, up to 3 smp_clk cycles and 4 hclk cycles after the
pin where the smp reset synchronizer and the hclk synchronizer both resolve
late, which is at most 120 ns at both grades. To pair LOCK with FREQ_WORD,
software reads FREQ_WORD, STATUS and FREQ_WORD back to back and repeats the
three reads until the two words are equal (:doc:`ppmr_rx
interfaces <interface>`, section Status reads).

The controller netlist simulation runs at either period.
``make check-clock-ctrl-r20`` runs it on release 2.0's final netlist with
smp_clk at 10 ns. Run on release 1.5's final netlist
(``R20_NETLIST=build/pnr/12_eco_insertion.v``) it gives exactly the
programmed 1 or 2 smp pulses, 10.000 ns apart, and none in the idle domain.

Release 2.0's measured figures
------------------------------

From the release run of runs/21, on one database signed off under both
configurations:

.. list-table::
   :header-rows: 1

   * - Figure
     - 100 MHz sign-off
     - 80 MHz sign-off
   * - Verdict
     - SIGNOFF OPEN: the locked bench's acquisition run, and the mutant and
       coverage runs that it stops, are listed (signoff/pending)
     - SIGNOFF PASS
   * - Worst setup slack, func, ss (ns)
     - +1.088
     - +3.513
   * - Worst setup slack, capture, ss (ns), the dec_rst_n recovery path
     - +0.490
     - +2.990
   * - Worst hold slack, ff (ns)
     - +0.112
     - +0.112
   * - Power on the workload (mW), of which SRAMs
     - 115.68, 86.75
     - 93.39, 69.43
   * - Static IR drop, worst rail (%)
     - 0.055
     - 0.055

Insertion from each clock pin to the latest sink (registers and SRAM clock
pins), in ns, on our extraction of the drawn layout (the kit's cut
resistances, the fill as laid) and on sign-off's parasitics. In shift every
domain runs on test_clk through its controller or the test multiplexer, and
the specification sets no insertion limit there.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Mode
     - ss, ours
     - ss, sign-off's
     - tt, ours
     - tt, sign-off's
     - ff, ours
     - ff, sign-off's
   * - smp_clk
     - func
     - 3.364
     - 3.301
     - 1.823
     - 1.827
     - 1.202
     - 1.209
   * - smp_clk
     - capture
     - 3.364
     - 3.301
     - 1.823
     - 1.827
     - 1.202
     - 1.209
   * - dec_clk
     - func
     - 3.424
     - 3.302
     - 1.863
     - 1.832
     - 1.224
     - 1.210
   * - dec_clk
     - capture
     - 3.424
     - 3.302
     - 1.863
     - 1.832
     - 1.224
     - 1.210
   * - hclk
     - func
     - 2.043
     - 1.992
     - 1.085
     - 1.072
     - 0.714
     - 0.709
   * - test_clk
     - capture
     - 2.107
     - 2.038
     - 1.122
     - 1.099
     - 0.738
     - 0.726
   * - test_clk, to the smp tree
     - shift
     - 4.554
     - 4.482
     - 2.405
     - 2.404
     - 1.569
     - 1.574
   * - test_clk, to the dec tree
     - shift
     - 4.614
     - 4.493
     - 2.444
     - 2.414
     - 1.590
     - 1.577
   * - test_clk, to the hclk tree
     - shift
     - 2.107
     - 2.038
     - 1.122
     - 1.099
     - 0.738
     - 0.726


Release 1.5
===========

Release 1.5 changes no function and no pin. It moves one read clock buffer
of metric buffer macro 2 toward the macro and takes the metal fill off the
layers just above and below every clock wire, for 1 um beside it, so that
the clock insertion meets the specification on our own extraction of the
drawn layout as well as on sign-off's. ``make signoff-eco-insertion``
writes release 1.5's views into ``build/handoff_eco4/``, with the same
files as the list below.

What an integrator sees change, against release 1.4:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.5 against release 1.4
   * - LEF, pins, scan chains, netlist, constraints
     - unchanged (one clock buffer placed elsewhere)
   * - GDS
     - the metal fill laid again, with about 37,000 shapes fewer near the
       clock wires
   * - Clock insertion
     - macro 2's clk1 71 ps earlier on sign-off's parasitics; on our
       extraction every sink earlier, from about 40 ps (hclk, smp's latest)
       to 256 ps (macro 2's clk1), dec 3.402 ns and smp 3.375 ns at the
       latest
   * - Power
     - 93.27 mW on the workload (93.28 mW)

The insertion of release 1.5 from ``make check-clocks
CLOCK_TARGETS=release_1_5`` on the final layout, counted as for release
1.3 below, on sign-off's parasitics and on our extraction of the drawn
layout (runs/20):

.. list-table:: Clock insertion of release 1.5 (ns), sign-off parasitics
   :header-rows: 1

   * - Clock pin
     - Modes
     - Corner
     - Registers
     - Latest sink
   * - smp_clk
     - func, capture
     - ss / tt / ff
     - 2.526-2.794 / 1.387-1.543 / 0.914-1.030
     - 3.272 / 1.780 / 1.176
   * - dec_clk
     - func, capture
     - ss / tt / ff
     - 2.712-3.012 / 1.490-1.665 / 0.978-1.096
     - 3.370 / 1.864 / 1.228
   * - hclk
     - func
     - ss / tt / ff
     - 1.860-2.030 / 1.019-1.092 / 0.681-0.723
     - 2.030 / 1.092 / 0.723
   * - test_clk (hclk registers)
     - capture, shift
     - ss / tt / ff
     - 1.896-2.067 / 1.043-1.116 / 0.695-0.738
     - 2.067 / 1.116 / 0.738
   * - test_clk (smp tree)
     - shift
     - ss / tt / ff
     - 3.710-3.978 / 1.967-2.122 / 1.281-1.396
     - 4.456 / 2.360 / 1.542
   * - test_clk (dec tree)
     - shift
     - ss / tt / ff
     - 3.913-4.213 / 2.077-2.252 / 1.348-1.466
     - 4.572 / 2.452 / 1.598

.. list-table:: Clock insertion of release 1.5 (ns), our extraction of the drawn layout
   :header-rows: 1

   * - Clock pin
     - Modes
     - Corner
     - Registers
     - Latest sink
   * - smp_clk
     - func, capture
     - ss / tt / ff
     - 2.619-2.914 / 1.423-1.589 / 0.936-1.054
     - 3.375 / 1.812 / 1.191
   * - dec_clk
     - func, capture
     - ss / tt / ff
     - 2.754-3.103 / 1.494-1.686 / 0.980-1.101
     - 3.402 / 1.860 / 1.221
   * - hclk
     - func
     - ss / tt / ff
     - 1.897-2.073 / 1.024-1.099 / 0.681-0.724
     - 2.073 / 1.099 / 0.724
   * - test_clk (hclk registers)
     - capture, shift
     - ss / tt / ff
     - 1.943-2.120 / 1.053-1.128 / 0.699-0.742
     - 2.120 / 1.128 / 0.742
   * - test_clk (smp tree)
     - shift
     - ss / tt / ff
     - 3.806-4.102 / 2.004-2.170 / 1.303-1.421
     - 4.563 / 2.393 / 1.558
   * - test_clk (dec tree)
     - shift
     - ss / tt / ff
     - 3.957-4.306 / 2.082-2.274 / 1.351-1.472
     - 4.605 / 2.448 / 1.592

In shift the release 1.5 views keep release 1.4's list of 196 SRAM
read-data capture pins that an open timer leaves without a clocked arrival
(below).

Release 1.4
===========

Release 1.4 changes no function and no pin. Each SRAM port's clock runs
only in the cycles in which the port is selected: a clock gate (sdlclkp_4,
enabled by the port's chip select, ``scan_en`` on its test enable) replaces
the last clock buffer before each of the fourteen SRAM clock pins. Power on
the workload falls from 116.9 to 93.3 mW. ``make signoff-eco-power`` writes
release 1.4's views into ``build/handoff_eco3/``, with the same files as
the list below.

What an integrator sees change, against release 1.3:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4 against release 1.3
   * - LEF, pins, scan chains
     - unchanged
   * - Netlist
     - 14 clock gates, 14 inverters and 7 ``scan_en`` buffers added, 14
       clock buffers and 7 antenna load cells removed; same function
   * - Constraints
     - the same clocks, exceptions and case analysis
   * - Clock insertion
     - the SRAM pins 0.05 to 0.19 ns later at the slow corner, so the
       latest sinks are smp 3.272 ns and dec 3.386 ns; registers and hclk
       unchanged
   * - Power
     - 93.3 mW on the workload; the SRAM clock pins draw 6.3 mW where they
       drew 29.8 mW
   * - Hand-off SPEF and Liberty
     - extracted with the kit's cut resistances (runs/19); the views of
       releases 1.1 to 1.3 are now made the same way

The insertion of release 1.4, by sign-off's parasitics, from ``make
check-clocks CLOCK_TARGETS=release_1_4`` on the final layout (runs/19),
counted as for release 1.3 below:

.. list-table:: Clock insertion of release 1.4 (ns), sign-off parasitics
   :header-rows: 1

   * - Clock pin
     - Modes
     - Corner
     - Registers
     - Latest sink
   * - smp_clk
     - func, capture
     - ss / tt / ff
     - 2.526-2.794 / 1.387-1.543 / 0.914-1.030
     - 3.272 / 1.780 / 1.176
   * - dec_clk
     - func, capture
     - ss / tt / ff
     - 2.712-3.012 / 1.490-1.665 / 0.978-1.096
     - 3.386 / 1.878 / 1.239
   * - hclk
     - func
     - ss / tt / ff
     - 1.860-2.030 / 1.019-1.092 / 0.681-0.723
     - 2.030 / 1.092 / 0.723
   * - test_clk (hclk registers)
     - capture, shift
     - ss / tt / ff
     - 1.896-2.067 / 1.043-1.116 / 0.695-0.738
     - 2.067 / 1.116 / 0.738
   * - test_clk (smp tree)
     - shift
     - ss / tt / ff
     - 3.710-3.978 / 1.967-2.122 / 1.281-1.396
     - 4.456 / 2.360 / 1.542
   * - test_clk (dec tree)
     - shift
     - ss / tt / ff
     - 3.913-4.214 / 2.077-2.253 / 1.348-1.466
     - 4.588 / 2.466 / 1.609

Power by clock domain on the workload, at tt_025C_1v80 in func
(``flow/power_domains.py`` on the sign-off run):

.. list-table::
   :header-rows: 1

   * - Domain
     - SRAM, mW
     - Clock tree, mW
     - Registers, mW
     - Logic, mW
     - Total, mW
   * - smp
     - 32.51
     - 6.33
     - 5.63
     - 7.55
     - 52.02
   * - dec
     - 36.93
     - 2.28
     - 1.17
     - 0.23
     - 40.61
   * - hclk
     - 0
     - 0.20
     - 0.08
     - 0
     - 0.29
   * - crossing and port-only logic, controllers
     - 0
     - 0.03
     - 0.05
     - 0.26
     - 0.35

The SRAM column holds the limits' fixed 9.0 mW a macro (63 mW), which
gating does not change, and the rest rests on the typical-only SRAM view.

Release 1.3
===========

Release 1.3 changes no function and no pin. It repairs clock nets of the
release 1.2 layout as an ECO: the three dec trunk buffers and the region
buffers of the clk0 leaves of metric buffer macros 0 and 1 moved, one region
buffer grew to clkbuf_8, the last clk1 buffer of four SRAMs moved close to
its pin, and macro 0's clk1 gained a buffer. No other cell moved, and only
17 clock nets were routed again. ``make signoff-eco-clock`` writes release
1.3's views into ``build/handoff_eco2/``, with the same files as the list
below.

What an integrator sees change, against release 1.2:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3 against release 1.2
   * - LEF, pins, netlist function, scan chains
     - unchanged (one clock buffer added to the netlist)
   * - Constraints
     - the same clocks, exceptions and case analysis; port delays follow
       the mean clock arrival, which moves by less than 10 ps
   * - Clock insertion
     - dec 3.314 ns at the slow corner on an SRAM clk1 (3.206 ns before);
       dec registers 2.712 to 3.013 ns; the write clocks (clk0) of metric
       buffer macros 0 and 1 at 2.147 and 2.351 ns, before the dec
       registers; smp and hclk unchanged
   * - Clock edges
     - every tree pin 0.46 ns or less at ss_100C_1v60, every SRAM clock pin
       84 ps or less at tt_025C_1v80

The insertion of release 1.3, by sign-off's parasitics, from ``make
check-clocks CLOCK_TARGETS=release_1_3`` on the final layout (runs/18). The
figures count from the clock pin with the constraints' 5% OCV derate; func
and capture are the same for smp and dec. Registers give the range over
register clock pins, and all sinks the latest pin, SRAM pins included.

.. list-table:: Clock insertion of release 1.3 (ns), sign-off parasitics
   :header-rows: 1

   * - Clock pin
     - Modes
     - Corner
     - Registers
     - Latest sink
   * - smp_clk
     - func, capture
     - ss / tt / ff
     - 2.526-2.786 / 1.387-1.542 / 0.914-1.030
     - 3.160 / 1.739 / 1.155
   * - dec_clk
     - func, capture
     - ss / tt / ff
     - 2.712-3.013 / 1.490-1.665 / 0.978-1.096
     - 3.314 / 1.860 / 1.234
   * - hclk
     - func
     - ss / tt / ff
     - 1.860-2.030 / 1.019-1.092 / 0.681-0.723
     - 2.030 / 1.092 / 0.723
   * - test_clk (hclk registers)
     - capture, shift
     - ss / tt / ff
     - 1.896-2.067 / 1.079-1.116 / 0.695-0.738
     - 2.067 / 1.116 / 0.738
   * - test_clk (smp tree)
     - shift
     - ss / tt / ff
     - 3.710-3.970 / 1.967-2.122 / 1.281-1.396
     - 4.344 / 2.319 / 1.522
   * - test_clk (dec tree)
     - shift
     - ss / tt / ff
     - 3.913-4.214 / 2.077-2.252 / 1.348-1.466
     - 4.515 / 2.448 / 1.605

The flow's own extraction gives larger figures for the long clock wires
(dec 3.533 ns at the slow corner as run in runs/18, 3.553 ns with the kit's
cut resistances, over the specification's 3.5 ns); sign-off's extraction is
the one the release is judged on (runs/18, runs/19). The
tables further down are release 1.1's, on the flow's own extraction.

Release 1.2
===========

Release 1.2 adds one function: a 32-bit write to DROP_COUNT clears the drop
count (:doc:`interface`, where the changed text is marked). It was made as
an ECO on the routed database of release 1.1, so the outline, pins, pin
order, power grid and clock trees are those of release 1.1, and no cell of
release 1.1 moved or changed size. The ECO removed 30 gates of the old
cones and added 71 cells: 56 gates of the new cones, four scan flops, ten
buffers and one antenna cell. ``make signoff-eco`` writes release 1.2's
views into ``build/handoff_eco/``, with the same files as the list below,
and ``make handoff`` still writes release 1.1's into ``build/handoff/``.

What an integrator sees change, between the two sets of views:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2 against release 1.1
   * - LEF
     - identical but for the antenna figures of one pin, haddr[2], whose
       net was routed again
   * - Netlist and scan chains
     - four new scan flops (``u_regs.write_select[10]``,
       ``u_regs.clear_pending``, ``u_regs.held_clear`` and
       ``u_regs.cfg_clear_drops``); chain 4 (smp) grows to 372 flops and
       chain 7 (hclk) to 160, so test patterns must be generated again
   * - Constraints
     - the same clocks, exceptions and case analysis; port delays move by
       at most 2 ps, with the mean clock arrival
   * - Timing models
     - the register port's worst input setup, over its pins and input
       slews, grows from 2.183 to 2.808 ns at ss_100C_1v60 and from 0.729
       to 0.931 ns at ff_n40C_1v95, through the new decode of a DROP_COUNT
       write (haddr[5] gains most, 1.12 ns on its rising edge); the
       smallest clock-to-output of hreadyout grows from 3.317 to 3.419 ns,
       because its register now also feeds the new response logic; the
       worst hold requirement (hresetn) is unchanged; every arc of the
       smp and dec ports moves by 9 ps or less
   * - Clock insertion
     - dec unchanged in cells and wires; smp and hclk leaves gained one
       flop each, and every figure of the table below moves by at most
       4 ps (hclk registers max 2.098 ns)

Hand-off views
==============

``make handoff`` writes the views of a final database into a folder of its
own. The hand-off of the current release, 2.3, is ``build/handoff_r23/``,
which ``make signoff`` writes (``make signoff-r23``). Release 1.5's is
``build/handoff_eco4/``, and with no options ``make handoff`` writes
release 1.1's into ``build/handoff/``.

The layout views and the parasitics serve every grade that the layout is
signed off at. The constraints and the timing models depend on the grade,
and each such file carries its grade in its name, ``80mhz`` or ``100mhz``:

.. list-table::
   :header-rows: 1

   * - Hand-off
     - Grades
     - Made from the flow's SDC
   * - ``build/handoff_r23/`` (release 2.3), and likewise
       ``build/handoff_r20/`` and ``build/handoff_r22/`` (releases 2.0 and
       2.2, from ``make signoff-superseded``)
     - ``100mhz`` and ``80mhz``
     - ``100mhz``: ``constraints/grade_100mhz/ppmr_rx_func.sdc`` and
       ``ppmr_rx_capture.sdc``, with ``constraints/ppmr_rx_shift.sdc``;
       ``80mhz``: ``constraints/ppmr_rx_func.sdc``, ``ppmr_rx_shift.sdc``
       and ``ppmr_rx_capture.sdc``
   * - ``build/handoff/`` and ``build/handoff_eco*/`` (releases 1.1 to
       1.5)
     - ``80mhz``
     - ``constraints/ppmr_rx_func.sdc``, ``ppmr_rx_shift.sdc`` and
       ``ppmr_rx_capture.sdc``

Both grades' shift files come from the same SDC, since shift runs on
test_clk in both, and they are equal.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - Layout
     - ``ppmr_rx.gds``
     - the final DEF, streamed with the kit's cell and SRAM layouts and the
       metal fill on its own layers, with each pin shape also drawn on its
       metal layer so that the parent's wires join it
   * - Abstract
     - ``ppmr_rx.lef``
     - the final database, pins and blocked layers
   * - Scan-inserted netlist
     - ``ppmr_rx.v``
     - the final database
   * - Scan chains
     - ``ppmr_rx_scan_chains.txt``
     - the placement stage: domain, scan ports and length of each chain,
       then its flops from scan_in to scan_out
   * - Timing models
     - ``ppmr_rx_<grade>_ss_100C_1v60.lib``,
       ``ppmr_rx_<grade>_ff_n40C_1v95.lib`` for each grade
     - the grade's functional constraints and the corner's own extraction
   * - Parasitics
     - ``ppmr_rx_ss_100C_1v60.spef``, ``ppmr_rx_ff_n40C_1v95.spef``
     - the flow's extraction with the kit's max and min RC rules
   * - Constraints and pin order
     - ``constraints/``
     - the committed files listed below

The timing models describe functional mode only. They are written without
the constraints' input driving cell, so the parent's own drive is counted
once. Every path through an SRAM rests on the kit's typical-only SRAM view
with a 10% derate, so the models are estimates on those paths.

Constraint files
----------------

``make handoff`` writes one constraint file for each grade, mode and corner
into ``constraints/``, with ``pin_order.txt`` beside them, ``<grade>`` being
``80mhz`` or ``100mhz`` as above:

- ``ppmr_rx_func_<grade>_ss_100C_1v60.sdc`` and
  ``ppmr_rx_func_<grade>_ff_n40C_1v95.sdc``
- ``ppmr_rx_shift_<grade>_ss_100C_1v60.sdc`` and
  ``ppmr_rx_shift_<grade>_ff_n40C_1v95.sdc``
- ``ppmr_rx_capture_<grade>_ss_100C_1v60.sdc`` and
  ``ppmr_rx_capture_<grade>_ff_n40C_1v95.sdc``

Each file stands alone and sources nothing. ``flow/handoff_sdc.tcl`` writes
it from the flow's own SDC of that grade and mode and the final layout with
that corner's parasitics. The clocks, case analysis and exceptions are kept
with their reasons, grouped by clock and interface. Each port delay is a number
counted from the ideal clock edge at the port, and it includes the mean
clock arrival at the block's registers at that corner: the late mean in
input -max delays, the early mean in input -min delays and the mean in
output delays. The header of each file lists the arrivals that it used. A
file therefore serves its own grade and corner only.

A number cannot take back the clock path that a launching register shares
with the reference register, so the hand-off files are more pessimistic than
the project's own timing by up to the clock's early-to-late spread (on the
layout of runs/15, by at most 0.10 ns at the slow corner and 0.03 ns at the
fast one, against spreads of up to 0.30 ns).
``make handoff`` reads every view back with an open tool and fails when a
slack is more than 0.05 ns better than the project's own, or worse by more
than that spread.

In the shift files of release 1.4 an open timer (OpenSTA, and OpenROAD
with it) gives no clock to the SRAMs. Each SRAM port's clock gate has its
enable at 0 and its test pin at 1 in shift, and the timer takes a clock
gate's output as 0 whenever the enable is 0, without the test pin. Its
``check_setup`` then lists the 196 D pins that capture the read data
(``u_slot_buffer.pulse_sums``, ``u_metric_buffer.word_metrics`` and
``u_metric_buffer.word_decision``) as unconstrained endpoints. In silicon
the gates pass test_clk to the deselected macros, and every D pin is a
false path in shift, so these paths are not used there. Sign-off's own
shift timing shows the same, and the read-back accepts exactly these pins.

Clock insertion
===============

The figures below are the late arrival of the rising edge at every clock
sink, measured from the block's clock pin with the constraints' 5% OCV
derate and the flow's own extraction, as ``make check-clocks`` reports them.
They come from the layout that ``make all`` builds from commit fb24904, whose
final DEF equals that of the whole sign-off run in runs/15. func and capture
give identical figures for the smp and dec trees, because the burst pulses
take the functional clock path.

.. list-table:: Clock insertion (ns), ss_100C_1v60
   :header-rows: 1

   * - Clock pin
     - Sinks
     - Modes
     - Registers min
     - Mean, all pins
     - Registers max
     - SRAM clk1 pins
   * - smp_clk
     - smp tree, 2,223 registers, 6 SRAM pins
     - func, capture
     - 2.661
     - 2.830
     - 2.940
     - 3.006 to 3.290
   * - dec_clk
     - dec tree, 559 registers, 8 SRAM pins
     - func, capture
     - 2.903
     - 3.100
     - 3.299
     - 3.215 to 3.483
   * - hclk
     - 157 registers
     - func
     - 1.920
     - 2.019
     - 2.094
     -
   * - test_clk
     - hclk registers
     - capture, shift
     - 1.978
     - 2.077
     - 2.152
     -
   * - test_clk
     - smp tree
     - shift
     - 3.857
     - 4.026
     - 4.136
     - latest 4.486
   * - test_clk
     - dec tree
     - shift
     - 4.108
     - 4.305
     - 4.504
     - latest 4.689

.. list-table:: Clock insertion (ns), ff_n40C_1v95
   :header-rows: 1

   * - Clock pin
     - Sinks
     - Modes
     - Registers min
     - Mean, all pins
     - Registers max
     - SRAM clk1 pins
   * - smp_clk
     - smp tree, 2,223 registers, 6 SRAM pins
     - func, capture
     - 0.926
     - 0.990
     - 1.032
     - 1.084 to 1.160
   * - dec_clk
     - dec tree, 559 registers, 8 SRAM pins
     - func, capture
     - 0.986
     - 1.054
     - 1.118
     - 1.138 to 1.225
   * - hclk
     - 157 registers
     - func
     - 0.675
     - 0.694
     - 0.718
     -
   * - test_clk
     - hclk registers
     - capture, shift
     - 0.695
     - 0.714
     - 0.738
     -
   * - test_clk
     - smp tree
     - shift
     - 1.294
     - 1.358
     - 1.400
     - latest 1.528
   * - test_clk
     - dec tree
     - shift
     - 1.357
     - 1.424
     - 1.488
     - latest 1.596

Each SRAM's clk1 is placed on purpose behind the registers that capture its
read data, so the macro pins are the latest sinks of both fast trees. The
report gives the mean over every clock pin of a tree, SRAM pins included, and
not over the registers alone. With 6 SRAM pins among 2,229 (smp) and 8 among
567 (dec), the register mean lies at most 0.01 ns below the figure shown. The
report itemizes each SRAM's clk1 in func and capture, and in shift only the
latest pin, which is an SRAM clk1. The write clocks (clk0) are not itemized.

The specification asks for at most 3.5 ns of insertion on smp_clk and dec_clk,
through the controllers, and 3.0 ns on hclk. At the slow corner smp_clk
reaches 3.290 ns and dec_clk 3.483 ns, both on an SRAM clk1, and hclk
2.094 ns, so every tree meets its target, dec_clk by 17 ps. Every figure at
the fast corner is within the targets. The controllers' own sequencer flops
are clocked at 0.43 ns (slow) from their pins, apart from the trees. The
parent must balance its own launch and capture registers against these
figures.

Port budgets
------------

The port budgets count from the mean clock arrival at the block's registers,
as for a block whose clock the parent balances.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input
     - Output
   * - sample bus
     - smp_clk
     - 5.0 ns
     -
   * - metric link
     - dec_clk
     - 6.0 ns
     - 6.0 ns
   * - AHB-Lite and hresetn
     - hclk
     - 10 ns
     - 10 ns
   * - test ports in every mode, and every port in shift
     - test_clk
     - 20 ns
     - 20 ns

In capture the sample bus and the metric link keep their functional budgets,
because the burst pulses are functional clock pulses.

Test
====

Full scan runs in eight chains, each inside one clock domain:

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Ports
     - Flops
   * - 0 to 5
     - smp
     - scan_in[0:5], scan_out[0:5]
     - 371 each in 0 to 4, 368 in 5
   * - 6
     - dec
     - scan_in[6], scan_out[6]
     - 559
   * - 7
     - hclk
     - scan_in[7], scan_out[7]
     - 157

The lengths are those of the layouts of runs 13 and 15 alike, and the chain file of the
hand-off gives the order of each chain. scan_out is gated by scan_en, so it
is low outside shift.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - smp and dec flops
     - hclk flops
   * - func
     - 0
     - 0
     - smp_clk and dec_clk
     - hclk
   * - shift
     - 1
     - 1
     - test_clk
     - test_clk
   * - capture
     - 1
     - 0
     - 0, 1 or 2 pulses of smp_clk and dec_clk
     - test_clk

A capture runs in this order:

#. With test_clk low, raise scan_en, then test_mode (or both together), and
   shift the chains on test_clk. The last four bits into chain 7 set the pulse
   counts.
#. Stop test_clk low after its last shift pulse, keep smp_clk and dec_clk
   running, and drop scan_en.
#. Each controller gives its programmed pulses a fixed number of its own
   clock edges after the fall. Keep scan_en low until both bursts have
   passed.
#. Give the hclk flops their one test_clk capture pulse after the bursts, if
   the pattern needs it.
#. Raise scan_en with test_clk low, and shift the response out.

While test_clk runs, every test input changes within the 20 ns budget after
its rising edge. hresetn must stay high throughout, because it clears the pulse
counts and the hclk chain. In test mode smp_rst_n and dec_rst_n reach their
flops directly, so they stay high unless the pattern tests them. The counts,
the edge at which each pulse comes and the rules for changing test_mode are
in :doc:`Programming the clock controllers <clock_controllers>`.

In the application test_mode and scan_en are held at 0 and scan_in is held
static (the functional constraints take it as 0). test_clk may then be static,
because test_mode 0 opens the fast clocks without any test_clk edge.

Resets
======

The three domain resets act alone. smp_rst_n and dec_rst_n are asynchronous
and are released inside through two-flop synchronizers. A pulse on smp_rst_n
must last at least 3 hclk cycles, because the hclk side sees it through a
synchronizer of its own (:doc:`ppmr_rx interfaces <interface>`, section
Status reads). hresetn must be
released synchronously with hclk, as AHB requires, and is used directly. The
outcome of each reset, at every port and in mid-traffic, is specified in
:doc:`ppmr_rx interfaces <interface>`, section Resets. In short:

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Seen by the other domains
     - Port accepts again
   * - smp_rst_n
     - smp pipeline, frequency loop, DROP_COUNT, FIFO records in flight
     - dec keeps its frames and fills the current one with later records.
       STATUS.LOCK, FREQ_WORD and DROP_COUNT read 0 (CONFIG_BUSY follows the
       hclk side), and the configuration set is sent again with the
       load-frequency flag after the release. smp_rst_n must stay low for
       at least 3 hclk cycles (60 ns), or the hclk side can miss it.
     - sample bus, from the third smp_clk rising edge after the release
   * - dec_rst_n
     - both metric frames and the FIFO, met_valid at once
     - smp loses the records already in the FIFO and those that reach it
       on the first two smp_clk rising edges after dec_rst_n falls (three
       where it falls just before an edge), then drops and counts records
       that reach it up to the 15th smp_clk rising edge after the release
       (the 16th where it rises just before an edge), and takes later ones
     - metric link, ignoring met_ready during the reset. The first record
       of the next frame is offered once that frame is complete.
   * - hresetn
     - every register, BURST included
     - smp loads the default set and restarts the loop at FREQ_INIT 0. dec
       runs on.
     - AHB-Lite, in the first hclk cycle with hresetn high

Power
=====

The supply pins VPWR and VGND are the met5 horizontal straps, 3.2 um wide at
a 27.2 um pitch, which cross the whole core, macros included. The block has
no ring. met4 straps and met1 rails feed the cells below, and the SRAMs' met4
rings join the met5 straps through via4. Signals use met1 to met4 only.

The sign-off run of runs/15 gave 116.9 mW at the functional workload and a
static drop of 0.048% inside the block, with both rails checked and every met5 strap fed.
Both figures are estimates, because the SRAMs have a typical-only view. The
specification's 3% per rail is shared between the levels, so the block leaves
nearly all of it to the parent's grid and bumps.

Pins
====

The pin order is the committed file ``constraints/pin_order.txt``, written
from the modem spine's port list. Along the north edge, from west to east, it
places the sample bus, the AHB-Lite port and the metric link, each in bit
order, on met2 at a 5.52 um pitch. The clocks, resets, test_mode, scan_en and
the scan ports sit on met3 at the north end of the west edge, at a 5.44 um
pitch. The floorplan places the pins from this file, and ``make check-plan``
checks each pin's edge, layer and order against it.

Open items
==========

- Clock insertion on dec_clk meets the specification's 3.5 ns at the slow
  corner by 17 ps only (Clock insertion above).
- The SRAM clk1 pins see 173 to 279 ps at the typical corner, behind wire
  drivers of a millimetre or more; sign-off holds only register clock pins
  to 150 ps.
- The SRAM timing, power and IR figures rest on the kit's typical-only SRAM
  view, so they are estimates.
- Sign-off does not check metal density, and its DRC and LVS treat the SRAMs
  as black boxes.
- The hand-off constraints are slightly pessimistic at the slow corner
  (Constraint files above).
- The clock wire from each SRAM's clk1 wire driver to the macro has the
  double-width rule only where a clkbuf_16 drives it, and no crosstalk
  analysis was run on any clock net.
