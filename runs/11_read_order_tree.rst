==================================================
11 Insertion delay: gate copies and the read order
==================================================

A fifth attempt at the specification's insertion delay (3.5 ns on smp_clk and
dec_clk through the controllers, 3.0 ns on hclk, slow corner). Until now the
worst insertion of each domain sat on an SRAM clk1 pin, behind the read-order
chain that keeps the macro's port 1 clock no earlier than the registers that
capture its read data (review case SR-1). The ECO then put a clkbuf_16 and a
clkdlybuf4s50_2 into every chain, because each chain's first stage drove a
300 to 500 um wire, and that added about 1.4 ns.

Stage count
===========

At the slow corner with estimated wires, a clkbuf_16 stage costs 0.40 to
0.53 ns, a leaf buffer 0.30 to 0.42 ns and a sdlclkp_4 driving its own
cluster 0.36 to 0.49 ns. The controller output (the or2_4 of the output gate)
comes at 0.73 ns once the pin clocks the fast gate directly (table below).

smp has 2,223 registers and six macro pins. With at most 24 sinks on each
leaf driver that makes about 100 leaves. The tree builder fans out 4 to 8 per
stage on these spans, so three distribution stages lie between the root
buffer and the leaves:

  0.73 (controller) + 0.43 (root) + 3 x 0.45 + 0.40 (leaf) = 2.91 ns

dec has 559 registers (24 leaves, two distribution stages by count), but they
lie 1,400 to 2,900 um east of the controller. A clkbuf_16 stage reaches about
750 um at this corner, so the trunk needs two stages more:

  0.73 + 0.43 + 2 x 0.50 + 2 x 0.45 + 0.40 = 3.46 ns

Routing adds 0.1 to 0.2 ns to either. smp can meet 3.5 ns with a tree of
that depth, but one stage more misses it. dec cannot meet it from a
controller on the west edge, before any read-order delay.

What was tried
==============

Three of the four changes were run at the clock tree stage on the placement
of the current flow, and two structures were routed and judged by sign-off.

Read order the other way round. The macro pins stayed at the leaves, and
the gate copy (or leaf buffer) of each macro's capture registers was moved up
the tree until the registers led clk1 by the sign-off derates (5% early on
the macro, 5% late on the registers) plus 0.05 ns. Because the macros lie in
the south rows and their capture registers in the north band, the two paths
part high in the tree, and the derates then ask for a lead of 0.3 to 0.5 ns.
Moving the copies up their own branch led by 0.17 to 0.56 ns and spread the
registers over 0.78 ns (smp) and 0.84 ns (dec). Hanging them on the macro's
own branch instead loaded the south nets with 500 um wires and spread them
over 1.6 ns. Both miss the 0.6 ns skew limit before routing, so neither was
routed, and the hold of the paths that early registers launch was not
measured. These two runs had the gate copies but not yet the pin-clocked
fast gates, which are worth 0.2 ns in the last column of the first table
below.

Gate copies. Before the tree is built, every sdlclkp_4 is copied once for
each cluster of at most 24 of its registers within a half perimeter of
150 um, and each copy is placed at its cluster's centre. Copies share the
gate's clock, enable and test enable, and a macro's capture registers are
clustered apart from the rest. This gave 148 copies. The tree builder still
puts a buffer under some copies, and it pads the ungated branches to the
gated ones. With the old chains, the smp registers came 0.09 to 0.17 ns
later and the dec registers 0.25 to 0.37 ns earlier. Sign-off's equiv, rtl
and structure checks accept the copies.

Controller path. Record 09 found that the tree builder's buffer on the clock
pin costs 0.2 ns. That buffer now clocks only the controller's own flops, and
the fast gate takes its clock from the pin. Sign-off's electrical check still finds a
buffer on each clock port.

.. list-table:: Controller path, slow corner, estimated wires, rising edge (ns)
   :header-rows: 1

   * - Cell
     - Before
     - After
   * - smp_clk pin to the first cell
     - 0.130
     - 0.148
   * - clkbuf_16 on the pin (tree builder)
     - 0.267
     - 
   * - u_fast_gate, dlclkp_4
     - 0.301
     - 0.351
   * - u_out_gate, or2_4 (controller output)
     - 0.232, at 0.930
     - 0.232, at 0.731
   * - clkbuf_16 root buffer
     - 0.354, at 1.284
     - 0.430, at 1.161

The root buffer stays. It drives the first trunk stage 450 to 800 um away,
which the or2_4 cannot do at this slew.

Metric buffer placement. Holding the metric buffer's capture registers and
the link registers together near the metric pins needs a band region of its
own, so it was run after the floorplan change of record 12 had been merged
with the kept tree (commit fb96d53). See the last section.

What was kept
=============

The first routed structure had the gate copies, the pin-clocked fast gates
and the old chains. It lowered the worst insertion to 5.482 ns (smp) and
6.463 ns (dec), but the ECO still added its clkbuf_16 and delay cell to every
chain, and sign-off failed it:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.48179 ns (at least 0),
     u_metric_buffer.g_sram[0].u_sram.u_macro/dout1[0] to u_metric_buffer.word_metrics[0]$_DFF_PP0_/D
   fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew8731/A 1.237 ns (at most 0.75)

The macro's clk1 came 1.5 ns after its capture registers, and the read data
then crossed the north band through a chain of repair buffers, one of which
drove 327 fF.

We kept the gate copies, the pin-clocked fast gates, and read-order chains
whose first stage is a clkbuf_16. The chain still starts at the deepest
ungated net that a macro's capture registers share, and is grown with
clkbuf_4 stages until it is 7% slower than their branch plus 0.15 ns. Its
first stage now drives the wire to the macro, so the ECO leaves the chain
alone unless a stage breaks the slew limit.

.. list-table:: Clock tree stage, slow corner, estimated wires (ns)
   :header-rows: 1

   * - Figure
     - Before
     - Reversed, own branch
     - Reversed, macro branch
     - Kept
   * - smp registers
     - 3.70 to 3.87
     - 3.27 to 4.05
     - 3.28 to 4.90
     - 3.58 to 3.83
   * - smp macro pins, max
     - 4.60
     - 3.95
     - 4.81
     - 4.44
   * - dec registers
     - 4.90 to 5.20
     - 4.15 to 4.98
     - 4.25 to 5.93
     - 4.45 to 4.66
   * - dec macro pins, max
     - 5.76
     - 5.01
     - 6.11
     - 5.37

.. list-table:: Routed, make all and make check-clocks, sign-off slack (ns)
   :header-rows: 1

   * - Figure
     - Before (commit 9176e4e)
     - After (commit 116a137)
   * - smp insertion max, slow (registers)
     - 5.632 (3.745 to 4.104)
     - 4.520 (3.715 to 3.971)
   * - dec insertion max, slow (registers)
     - 6.732 (5.077 to 5.360)
     - 5.589 (4.739 to 5.031)
   * - hclk insertion max, slow
     - 2.452
     - 2.508
   * - skew smp, dec, hclk, slow
     - 0.237, 0.284, 0.094
     - 0.256, 0.292, 0.093
   * - read order margin, slow
     - +0.611 to +1.393
     - +0.299 to +0.513
   * - read order margin, fast
     - +0.231 to +0.539
     - +0.118 to +0.193
   * - setup func, ss / ff
     - +1.187 / +4.038
     - +0.615 / +3.728
   * - setup capture, ss / ff
     - +0.480 / +4.038
     - +0.615 / +3.728
   * - setup shift, ss / ff
     - +7.980 / +15.667
     - +10.137 / +16.436
   * - hold func, ss / ff
     - +0.426 / +0.109
     - +0.418 / +0.099
   * - hold capture, ss / ff
     - +0.428 / +0.109
     - +0.418 / +0.075
   * - hold shift, ss / ff
     - +0.428 / +0.109
     - +0.380 / +0.097
   * - global route overflow
     - 235 tracks, 109 edges
     - 172 tracks, 98 edges
   * - router markers, antenna nets
     - 0, 0
     - 0, 0

Order margins are the same in func and capture. Both columns were built in
this working copy, and sign-off ran slack, clocks and electrical on each
(all passed), and equiv, rtl and structure on the kept layout (all passed).
The rtl check rests 430 of its 9,406 compare points (the decision unit's
metric gain) on random cycles, and was not run on the layout before.
The worst setup path is now a slot buffer read (u_sram_1 dout1 to
pulse_sums), whose launch still waits for the read-order chain. The worst
hold is hwdata to the register port at the fast corner in capture mode. The
capture registers are not early in the kept tree, and the worst hold of the
paths they launch is +0.099 ns (pulse_sums to the tracker's scan input, func,
fast corner).

Why insertion stays over
========================

The registers now reach 3.97 ns (smp) and 5.03 ns (dec), about 0.9 and
1.4 ns more than the stage count above once routing is added. The tree
builder pads every branch to its deepest gated branch, with chains of
one-load buffers, so smp paths run five to six stages below the root instead
of four, and dec paths up to eight. The macro pins add 0.55 ns (smp) and
0.56 ns (dec) on top, because the read-order derates must be paid
on every stage below the point where a macro and its capture registers
part, and that point lies two to three stages above the leaves for the
registers spread along the north band. dec needs two trunk stages more than
smp by its distance from the controller. The target stays open.

Not run: the metric buffer placement (above), the kit's DRC and LVS, power,
IR drop and the function checks of sign-off on this layout, and the
controller simulation.

Metric buffer region, dropped
=============================

On the merged layout of commit fb96d53 (kept tree and the floorplan of
record 12), a fourth band region held u_metric_buffer.word_* and u_link.* in
the north half of the band from 78% to 98% of the core width, under the
metric pins. The whole flow was run at 8 threads and judged by
``make check-clocks`` (func) and sign-off's slack and electrical checks.

.. list-table:: Metric buffer region, slow corner, func (ns)
   :header-rows: 1

   * - Figure
     - fb96d53
     - With the region
     - With the region, 70 um channels
   * - smp insertion max (registers)
     - 4.271 (3.567 to 3.998)
     - 3.960 (3.216 to 3.694)
     - 4.458 (3.636 to 4.015)
   * - dec insertion max (registers)
     - 5.775 (4.764 to 5.062)
     - 5.276 (4.215 to 4.602)
     - 6.745 (5.698 to 6.030)
   * - skew smp, dec
     - 0.430, 0.298
     - 0.479, 0.386
     - 0.379, 0.332
   * - global route overflow
     - 0
     - 6 tracks, met2
     - 2 tracks, met2

The region lowered both domains' insertion, and sign-off's slack (78 of 78)
and electrical checks passed on it. But the capture registers of metric
buffer macros 0 and 1 now sit in the band, so their read buses climb the
channel between the second and third slot buffer macros, and global routing
ended 6 tracks over the derated met2 capacity on 6 gcells at that channel's
south mouth (x 1,511 to 1,566 um, y 566 to 607 um). Widening every channel
from 60 to 70 um to make room moved the macros, and the dec registers then
came about 1.5 ns later; that tree was not traced further. A routing adjustment over the channels
only lowers their capacity further (469 tracks over in a trial route). Detailed
routing starts only from a global route without overflow, so the region was dropped,
and the pending rows carry the figures of commit fb96d53.

