=================================
ppmr_rx implementation plan
=================================

``ppmr_rx`` is the receive datapath of a coherent 16-ary pulse-position
modulation (PPM) optical link. Every smp_clk cycle it takes one slot of eight
complex heterodyne samples, removes the residual carrier with a tracked
numerically controlled oscillator (NCO), and measures the energy of the slot.
After the sixteen data slots of a symbol it decides which slot held the pulse,
sends sixteen soft metrics and the decision to the decoder on dec_clk, and
feeds the phase change inside the pulse slot back into the NCO frequency.

A symbol is 16 data slots followed by 4 guard slots, one slot per cycle, so at
80 MHz one symbol arrives every 20 cycles (4 Msymbols/s). The block is
implemented flat in sky130hd as one level, top module ``ppmr_rx``.

The port-level and register-level behaviour is in :doc:`interface`. This
document gives the internal arithmetic, the pipeline schedule, the memories,
the clocking and the physical plan.

Units
=====

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Domain
     - Contents
   * - u_sample_in
     - ppmr_sample_in
     - smp
     - sample_data, sample_valid and sample_start registered at the pins, slot counter
   * - u_derotator
     - ppmr_derotator
     - smp
     - frequency register, phase accumulator, eight lanes of phase, sine and cosine table and complex multiply
   * - u_slot_energy
     - ppmr_slot_energy
     - smp
     - segment sums, squared magnitudes, slot energy, running maximum and its slot
   * - u_decision
     - ppmr_decision
     - smp
     - symbol energies, hard decision, normalization and 16 saturated metrics
   * - u_slot_buffer
     - ppmr_slot_buffer
     - smp
     - three SRAM macros, segment sums of the last 25 symbols
   * - u_tracker
     - ppmr_tracker
     - smp
     - cross-product discriminator, loop filter, frequency word, lock detector
   * - u_fifo
     - ppmr_fifo
     - smp to dec
     - five 100-bit records (four entries and the output register), Gray
       pointers
   * - u_metric_buffer
     - ppmr_metric_buffer
     - dec
     - four SRAM macros, two frames of 256 symbols
   * - u_link
     - ppmr_link
     - dec
     - output register, two-entry skid buffer, read credits
   * - u_regs
     - ppmr_regs
     - hclk
     - AHB-Lite slave, register file, configuration and status crossings
   * - u_smp_ctrl, u_dec_ctrl
     - ppmr_clock_ctrl
     - pins
     - clock selection and capture pulse burst

SRAMs, clock gates and synchronizers sit behind the wrappers ``ppmr_sram``,
``ppmr_clock_gate``, ``ppmr_sync`` and ``ppmr_reset_sync``; the hclk test
multiplexer is ``ppmr_clock_mux``.

Segments per slot
=================

The parameter SEGMENTS sets how many coherent segments a slot is split into.
Eight samples split into 2 or 4 equal segments, so those are the only legal
values. Each segment of L = 8/SEGMENTS samples is summed coherently, and the
squared magnitudes of the segment sums are added. More segments tolerate more
laser phase noise inside a slot and cost area in the energy and tracker
arithmetic. Throughput does not depend on SEGMENTS.

Arithmetic
==========

All shifts of signed values are arithmetic (rounding toward minus infinity).
The reference model in ``model/`` computes the same integers.

Sample format
-------------

Lane k (0 to 7, lane 0 earliest in time) carries I in sample_data[12k+5:12k]
and Q in sample_data[12k+11:12k+6], both 6-bit two's complement.

Phase and frequency
-------------------

The frequency word f is 16 bits, unsigned, in units of 2^-16 cycles per
sample. The phase accumulator B is 16 bits. Samples are counted by valid
cycles: for the n-th valid sample cycle since the end of the smp reset, lane k
is rotated by the phase

    theta_k(n) = B(n) + k * f(n)   (mod 2^16)

with B(0) = 0 and B(n+1) = B(n) + 8 * f(n) (mod 2^16). f(n) is the content of
the frequency register just before the edge that captures sample cycle n in
the input register. A cycle with sample_valid low does not advance B.

Sine and cosine table
---------------------

The table index is the top byte of the phase, i = theta[15:8]. With the
quarter-wave table

    T[a] = round(127 * sin(2 * pi * (a + 0.5) / 256)),  a = 0 .. 63

(values 2 to 127, round half away from zero) the sine and cosine are

    S(i) = T[i[5:0]]        for i[7:6] = 0
           T[63 - i[5:0]]   for i[7:6] = 1
           -T[i[5:0]]       for i[7:6] = 2
           -T[63 - i[5:0]]  for i[7:6] = 3

    C(i) = S((i + 64) mod 256)

Both are 8-bit two's complement.

Complex multiply
----------------

Derotation multiplies by exp(-j theta):

    Id = (I * C + Q * S) >>> 3
    Qd = (Q * C - I * S) >>> 3

Both results are 11-bit signed; the magnitude of the product is at most
45.3 * 127, so the shifted value stays within -720 to 720.

Segments and slot energy
------------------------

Segment j (0 to SEGMENTS-1) covers lanes jL to jL+L-1, L = 8/SEGMENTS:

    ZI_j = (sum of Id over the segment) >>> (log2(L) - 1)
    ZQ_j = (sum of Qd over the segment) >>> (log2(L) - 1)

so the segment sums are 12-bit signed for both legal values of SEGMENTS. The
segment energy and the slot energy are

    e_j = (ZI_j^2 + ZQ_j^2) >> 8
    E   = sum of e_j over the segments

e_j is at most 16,200 and E at most 64,800, so E is a 16-bit unsigned value
and never saturates.

Running maximum and hard decision
---------------------------------

Over the 16 data slots of a symbol, the running maximum Emax and its slot
index are updated only when a slot's energy is strictly greater than the
maximum so far, starting from slot 0 with its own energy. The hard decision is
the index of the first slot that holds the maximum. If every energy is zero
the decision is 0.

Metrics
-------

For the symbol's 16 energies E_k and its maximum Emax:

- If Emax is 0, every metric is 0.
- Otherwise let sh be the number of leading zeros of Emax in 16 bits, so that
  M = Emax << sh has bit 15 set, and m = M[15:10] (32 to 63).
- r = floor(4096 / (m + 1)), a 7-bit value from 64 to 124, from a 32-entry
  constant table.
- x_k = (E_k << sh)[15:8], an 8-bit value.
- metric_k = min(63, (x_k * r * METRIC_SCALE) >> 14).

With METRIC_SCALE at its reset value 64, the pulse slot's metric is 61, 62
or 63 and the other metrics are their energy relative to the maximum in 1/64
steps.
METRIC_SCALE is taken once per symbol, so every metric of a symbol uses the
same scale.

Frequency discriminator and loop filter
---------------------------------------

For the decided pulse slot the tracker reads back the segment sums
z_j = ZI_j + j ZQ_j from the slot buffer and forms the cross product of each
pair of adjacent segments, which is proportional to the phase advance between
them:

    X = sum over j = 0 .. SEGMENTS-2 of (ZQ_{j+1} * ZI_j - ZI_{j+1} * ZQ_j)
    e = saturate to 12 bits signed (X >>> 10)

A positive e means the signal still turns forward, so the frequency word must
grow. With the loop enabled (CTRL.TRACK_EN = 1), each symbol updates the
integrator (24-bit signed, saturating) and the frequency word:

    p     = (e * 256) >>> KP_SHIFT
    g     = (e * 256) >>> KI_SHIFT
    I'    = saturate to 24 bits signed (I + g)
    f'    = (FREQ_INIT + ((I' + p) >>> 8)) mod 2^16

With the loop disabled the integrator and the frequency word hold. A
configuration set that carries the load-frequency flag sets f to FREQ_INIT,
the integrator to 0 and the lock count to 0 (see :doc:`interface`, Frequency
loop).

Lock detector
-------------

Every symbol with abs(e) < LOCK_THRESHOLD adds one to a lock count that
stops at 8; any other symbol clears it. LOCK is 1 while the count is 8.

Pipeline and the frequency loop
===============================

Edges are counted from E0, the smp_clk edge at which the input register takes
the last data slot (slot 15) of a symbol. The sample was launched upstream one
edge earlier, so the loop bound of 20 edges from the pins means that the
derotators' frequency register must load by E19.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E0
     - input register, phase register for the same sample
   * - E1
     - sine and cosine table output, sample delayed
   * - E2
     - complex multiply result
   * - E3
     - segment sums; slot buffer port 0 write data and address
   * - E4
     - squared magnitudes
   * - E5
     - slot energy
   * - E6
     - running maximum and slot index final; decision taken
   * - E7
     - slot buffer port 1 address taken by the macro
   * - E8
     - read data captured in the register next to the macros
   * - E9
     - read data moved to the tracker
   * - E10
     - cross products
   * - E11
     - discriminator sum and saturation
   * - E12
     - loop filter (integrator)
   * - E13
     - frequency word
   * - E14
     - frequency register in the derotators

The frequency word loaded at E14 is first used for the sample cycle captured
at E15. A symbol whose last data slot is at the pins in cycle t therefore
changes the frequency for sample cycles at the pins from t + 15 on. This
exact latency is part of the specification, because the reference model must
know which samples use which frequency. Five edges (E15 to E19) are left for
stages that placement may need, and an assertion in ``ppmr_rx`` checks the
bound on every symbol.

The metrics need no such bound. The decision unit copies the 16 energies and
METRIC_SCALE at E6, reads the bank from E7 to E22, forms the fraction at
E23 and the product at E24, and raises the push at E25. The FIFO takes the
record, or drops and counts it, at E26. The bank of energies is read before
the next symbol can overwrite it, so the metric pipeline overlaps the next
symbol without loss.

A configuration set with the load-frequency flag is captured in the smp
domain at some edge t. It sets the tracker's frequency word, integrator and
lock count at edge t, the derotators' frequency register loads at t + 1, and
the first sample cycle to use FREQ_INIT is the one at the pins in cycle t + 2
(captured at t + 2). A load that meets a symbol's loop update (at its E12 or
E13) wins: that symbol's update is discarded and the loop restarts exactly at
FREQ_INIT with the integrator and lock count at 0. The loop gains, TRACK_EN
and LOCK_THRESH are read at E12 and FREQ_INIT at E13.

Symbol framing
==============

sample_start marks data slot 0 of a symbol. Valid cycles after it are data
slots 1 to 15 and then guard slots, which are not used. A sample_start with a
symbol's data slots incomplete discards that symbol. Valid cycles before the
first sample_start after reset are ignored. Cycles with sample_valid low carry
no slot and do not advance the slot count or the NCO. The sustained rate is
one sample_start every 20 valid cycles, but any spacing of 16 valid cycles or
more is accepted.

Memories
========

All seven macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind
``ppmr_sram``. Port 0 reads and writes, port 1 reads. Read data appears after
the falling edge and is not held past the next rising edge, so each read is a
half-cycle path into a capture register placed at the macro, which can never
stall. The kit ships a typical Liberty view only, so timing on the macros is
an estimate with a 10% derate.

Slot buffer
-----------

Three macros side by side form a 96-bit word. The address is
symbol_index * 16 + slot, with symbol_index counting 0 to 24 and wrapping, so
400 words hold the data slots of the last 25 symbols; guard slots are not
written. The word holds the SEGMENTS segment sums, segment j at bits
[24j+11:24j] (ZI) and [24j+23:24j+12] (ZQ); unused bits are written as zero.
Address, data and write enable are registered at E3 and the macro takes the
write at E4. Port 1 reads the pulse slot of the symbol just decided, with the
address taken at E7, three cycles after the last data slot was written, so a
read never meets a write of the same word. The symbol index advances when
slot 15 is written, so an aborted symbol's index is used again by the next
symbol.

Metric buffer
-------------

Four macros form a 128-bit word, address {frame, symbol in frame}. The word
holds metrics[95:0] at bits [95:0] and the decision at [99:96]; bits [127:100]
are written as zero and never read. Port 0 writes records popped from the FIFO
into the frame that is filling. When the 256th word of a frame is written the
frame is released for reading, and the writer moves to the other frame as soon
as that frame is free. Port 1 reads the released frame in order; met_last
marks the 256th word. A frame is free again once its 256th word has been read
from the macro. The frame state belongs to the dec domain alone, so every
frame is 256 words after any reset or drop.

Port 1 reads are issued only against credits. Four credits cover the capture
register, the output register and the two-entry skid buffer, because a word
read from the macro cannot wait.

During scan shift (test_mode and scan_en both 1) every chip select is held
inactive, so shifting never writes a macro. In capture the macros work as in
functional mode.

FIFO
====

The FIFO holds five 100-bit records (metrics and decision), four in its
entries and one in its output register, with Gray-coded pointers, each
crossing through a two-flop synchronizer. The smp side pushes one record per
decided symbol; if the FIFO is full the whole record is dropped and the drop
count rises by one (16 bits, saturating). The dec side pops a record whenever
the metric buffer can write it, and keeps a popped record in the output
register while the metric buffer cannot take it.

Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func
     - shift
     - capture
   * - smp_clk
     - pin
     - 12.5 ns (10 ns in the 100 MHz grade)
     - unused
     - 12.5 ns (10 ns in the 100 MHz grade)
   * - smp_clk_gen
     - u_smp_ctrl output
     - from smp_clk
     - from test_clk
     - burst of 0 to 2 smp_clk pulses
   * - dec_clk
     - pin
     - 13.333 ns
     - unused
     - 13.333 ns
   * - dec_clk_gen
     - u_dec_ctrl output
     - from dec_clk
     - from test_clk
     - burst of 0 to 2 dec_clk pulses
   * - hclk
     - pin, through the test multiplexer
     - 20 ns
     - test_clk
     - test_clk
   * - test_clk
     - pin
     - 50 ns, controller configuration only
     - 50 ns, every flop
     - 50 ns, hclk flops

The modes are func (test_mode 0, scan_en 0), shift (test_mode 1, scan_en 1)
and capture (test_mode 1, scan_en 0). The three domains are asynchronous in
every mode.

Clock controllers
-----------------

Each controller drives its domain's clock. With test_mode 0 it passes the fast
clock, and test_mode 0 asynchronously forces the test_clk side off, so the
fast clock starts without any test_clk edge and whatever the controller's
power-up state. With test_mode 1 and scan_en 1 it passes test_clk. When
scan_en falls in test mode, the controller synchronizes the fall into the fast
domain and, a fixed number of fast cycles later, releases exactly the
programmed number of fast pulses (0, 1 or 2) through a latch-based clock
gate, then holds its output low until scan_en rises again. The switch between
the test_clk side and the fast side is glitch-free in both directions.

In capture the pulses come on the 6th and 7th fast rising edges after
scan_en falls, or the 7th and 8th where the first synchronizer stage just
misses the fall, and the first pulse also waits until the test_clk side is
seen closed. The tester must keep scan_en low for at least 8 fast cycles and
change test_mode only while both clocks are idle, because the controller has
no interlock against a mode change while both clocks run.

The pulse count is two bits per controller (u_regs BURST register, see
:doc:`interface`) in flops on the hclk tree after its test multiplexer. Their
clock gate opens for a register write or while scan_en is 1, so in test mode
they shift on test_clk and hold through capture. They are the first flops of
the hclk scan chain. The controllers' own flops are not scanned, because they
make the test clocks.

Resets
======

Each domain has its own active-low reset. smp_rst_n and dec_rst_n are asserted
asynchronously and released through two-flop reset synchronizers, which
test_mode bypasses so that scan controls them. hresetn is already released
synchronously with hclk by the AHB system, so the hclk domain uses it
directly; an access in the first cycle after it rises is taken.

The FIFO is reset in both halves when either domain is reset. The reset of
the other domain is synchronized into each side, where it first blocks push or
pop and then clears that side's pointers synchronously, so a running domain
never sees a state change in the setup window of its own registers. The
results of each single reset are listed in :doc:`interface`.

Crossings
=========

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - smp
     - dec
     - FIFO write pointer (Gray)
     - two-flop synchronizer, records qualified by it
   * - dec
     - smp
     - FIFO read pointer (Gray)
     - two-flop synchronizer
   * - hclk
     - smp
     - configuration set
     - held in hclk until acknowledged, captured on a synchronized request
   * - smp
     - hclk
     - status (lock, frequency word, drop count)
     - held in smp until acknowledged, captured on a synchronized request
   * - hclk
     - smp, dec
     - BURST pulse counts
     - static, changed only by a register write or scan shift
   * - pins
     - every domain
     - resets
     - reset synchronizer

Every crossing and asynchronous input is bounded in the constraints by
set_max_delay of the smaller of the two periods, with its hold check removed.

Scan and clock gating
=====================

Full scan in eight chains, each in one clock domain and none over 1,200
flops. Flops are swapped to scan flops after the floorplan and stitched by
location after the first global placement. scan_out is the last flop of each
chain gated by scan_en, so it only toggles in shift. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells behind ``ppmr_clock_gate`` with scan_en on
the test enable, placed wherever a register group has an enable.

Floorplan
=========

The outline is a 2:1 rectangle with the long edge north, sized so that cells
and macros fill 46% of the core. Synthesis gives 0.155 mm2 of cells and the
seven macros take 1.992 mm2 (683.1 x 416.5 um each), so the core is

    core area = (0.155 + 1.992) / 0.46 = 4.67 mm2, width = sqrt(2 x 4.67) = 3,055.3 um

and the core is 3,055.3 x 1,528.6 um inside a die of 3,075.6 x 1,550.4 um.
The plan's first estimate of 0.45 mm2 of cells would have given 3,250 x
1,625 um.

Macros sit in two rows south of a logic band along the north edge, all R0,
with 60 um between neighbours, 100 um between the rows and the lower row
40 um above the core edge so that its port 0 pins on the south side can be
reached. Each macro's top edge is placed 0.8 um above a multiple of 6.9 um,
which routes cleanly on the kit's tracks, and a 10 um halo keeps cells off its
edges. The upper row holds the slot buffer's three macros at the west end,
with port 1 (dout1, north side) facing the tracker, and metric buffer macro 3
at the east end; the lower row holds metric buffer macros 0 to 2 at the east
end. The south-west corner is left to standard cells. The macro pins are read
from the LEF by the floorplan script: data pins on met4 on the north and
south sides, the clock, chip select and most address pins on met3 on the west
and east sides.

The logic band follows the data flow from west to east: input registers and
derotators under the sample pins, slot energy and decision next, the tracker
over the slot buffer, the AHB registers west of the decision unit near the
hclk root, the FIFO just east of the middle, and the metric buffer control
and link under the metric pins. Fenced placement regions hold the AHB
registers (26% to 30% of the core width), the decision unit (30% to 48%) and
the whole FIFO (50% to 64%). Only their members may be placed inside, so
port, hold and ECO buffers added later are pushed out of them. Each region covers only the north half of the
band and also takes the gates whose loads all lie in it. With full-height
regions the units' own gates were pushed into the gap between two regions,
right over the mouth of the channel between the second and third slot
buffer macros, and global routing overflowed there (runs/12).

The channels between neighbouring macros carry routes only. A soft blockage
keeps global placement out of them, and their rows are cut over the macro
height and halos, so that legalization and repair cannot push cells in.

The clock, reset and scan pins are at the north end of the west edge, next to
the two controllers. The north edge carries the sample bus from the west end,
the AHB port in the middle and the metric link at the east end, each in bit
order (``constraints/pin_order.txt``).

Power grid
==========

met1 rails follow the rows. met4 vertical straps, 1.6 um wide at a 54.28 um
pitch, stop at the macro halos, because the macro blocks met1 to met4 over
nearly all its area. met5 horizontal straps, 3.2 um wide at a 27.2 um pitch,
cross the whole core, macros included, and reach the macros' met4 supply
rings through via4. The met5 straps are the block's VPWR and VGND pins.
Signals use met1 to met4 only.

The static drop budget is 3% of the supply on each rail. At the functional
workload (115 mW, of which 93 mW in the SRAMs at the specification's 9 mW
each, runs/13) the drop inside the block, fed over every met5 strap, is 0.05%, so
nearly all of the budget is left to the parent's grid and bumps.

Clock trees
===========

The flow builds every clock tree itself (``flow/cts.tcl``), so that each
sink of a domain sits the same number of stages below its root cell and no
branch needs padding. Below the controller output (or the hclk test
multiplexer) come a root buffer, a repeater where the way to the hub is over
1,400 um, hub buffers at the centroid of the domain's regions, a region
buffer and a leaf driver. A domain with at most 24 regions has no hub
buffers: its region buffers stand at the hub and the trunk drives them,
which saves dec a stage on its 2.5 mm from the west edge. The trunk's last
stage is split into clkbuf_16s of at most eight loads. Trunk, hub and region
buffers are clkbuf_16, and their nets get double width and spacing on met3
and met4.

Leaf drivers keep the edges sharp, because sign-off allows 150 ps at every
register clock pin at the typical corner. Each clock gate is copied for
every cluster of at most eight of its registers within 150 um (four for an
SRAM's capture registers) and the copy sits at the cluster's centre. Ungated
registers hang on a clkbuf_8 for every twelve, and each SRAM clk0 on a
clkbuf_4 just outside the macro's halo.

The leaves of one domain differ by up to 0.3 ns, and the regions' wires by
as much again, so branches whose registers all arrive more than 0.15 ns
before the domain's latest are sized down: hub and region buffers as far as
delay cells, leaves and gate copies only while their edge stays sharp.

Each SRAM's clk1 has a clkbuf_16 of its own next to the gates of its capture
registers, and both hang on one region buffer, because the macro's read data
changes right after its next rising edge and must not reach registers that
are clocked later. The script slows the clk1 wire (a smaller driver, a second
clkbuf_16 beside it, then clkbuf_4 at the pin) until it is 11% plus 0.08 ns
later than the capture branch at both corners. The 11% covers the 5% early
and late derates on the parts that the two paths do not share.

Each controller's fast clock gate takes the clock straight from the pin.
The buffer on each clock pin clocks only the controller's own sequencer
flops, apart from the domain.

At the slow corner the routed trees reach 3.290 ns (smp, on an SRAM clk1),
3.483 ns (dec, on an SRAM clk1) and 2.094 ns (hclk), with register skew of
0.279, 0.396 and 0.174 ns (runs/15).

Release 1.3: clock electrical ECO
---------------------------------

Release 1.3 changes no function. It repairs clock nets of the routed
release 1.2 database (``9_eco_drop_clear``) in a stage of its own
(``flow/eco_clock.tcl``, output ``10_eco_clock``), and keeps releases 1.1
and 1.2 as they are. Its targets, at the slow corner by sign-off's
parasitics unless named, are:

#. every pin of the smp, dec and hclk trees in func mode at most 0.50 ns of
   transition at ss_100C_1v60,
#. every SRAM clock pin (clk0 and clk1 of all seven macros) at most 150 ps
   at tt_025C_1v80,
#. dec insertion at most 3.40 ns over every sink, SRAM pins included, and
   smp and hclk no later than in release 1.2,
#. the read order of each macro (review SR-1) at +0.05 ns or more at the
   slow and fast corners, skew within the specification and no more than
   20 ps worse than release 1.2 per domain, worst setup and hold in every
   mode and corner no more than 10 ps worse than release 1.2, and SIGNOFF
   PASS.

Release 1.2 misses the first three on a few nets, measured with sign-off's
parasitics (``make clock-stages``):

* ``clock_root_dec`` (clkbuf_16 at the west edge) drives 2,000 um of met3 to
  the three trunk buffers at the hub: 0.475 ns at its output and 0.553 ns at
  the loads. The driver is limited by the 310 fF of wire.
* ``clock_region_dec_0`` drives 2,527 um to the clk0 leaf of metric buffer
  macro 0 (0.664 ns), and ``clock_region_dec_9``, a clkbuf_4, 619 um to the
  clk0 leaf of macro 3 and one register leaf (0.512 ns).
  ``clock_region_dec_1`` drives 1,836 um to the clk0 leaf of macro 1
  (0.495 ns).
* Five clk1 pins miss 150 ps at the typical corner (metric buffer macros 0
  to 3 and slot buffer macro 2, 173 to 279 ps), because their last driver
  stands next to the capture gates and the wire to the pin is 750 to
  1,340 um long.
* The read order of metric buffer macro 0 is +0.023 ns at the slow corner
  and +0.049 ns at the fast one, under target 4's +0.05 ns.

A repeater halfway along the dec root adds a whole stage (0.26 ns) to every
dec sink, so the ECO keeps the stage counts and moves cells instead:

#. The three dec trunk buffers move back along the root wire to 1,400 um
   from the root buffer. The root wire gets shorter and the trunk wires
   longer by as much, which leaves the insertion where it was.
#. ``clock_region_dec_0`` and ``clock_region_dec_1`` move onto the root wire
   above their macros and take the root as input. Their wires then run only
   down the channels to the clk0 leaves, 1,400 and 1,650 um. These two
   branches have one stage fewer than the rest of dec, so the write clocks
   of macros 0 and 1 come 0.4 to 0.6 ns before the earliest dec register;
   the write paths of these macros have 8.2 ns or more of setup slack at
   the slow corner in release 1.2.
#. ``clock_region_dec_9`` goes from clkbuf_4 to clkbuf_8.
#. The last clk1 buffer of metric buffer macros 1 to 3 and slot buffer
   macro 2 moves from the capture gates onto its own wire, about 250 um
   before the pin (where a row is free), and its input takes the long part
   of the wire. Antenna loads on that long part go with it. Each branch
   keeps its stages. Metric buffer macro 0 had a single clk1 buffer; it gets
   a second one, at the same place on its wire, which gives it the stage
   count of the others and lifts its read order.
#. The rerouted clock nets keep single width on met3 and double width and
   spacing on met4. At double width the met3 wires cannot keep their spacing
   past the grid's via stacks under each met4 strap, so they step over to
   met4 and back every 27 um, and the extra cuts triple their resistance in
   the sign-off extraction.
#. Every other cell stays locked, every net whose pins did not change,
   clock or signal, is held while the router runs, and the stage fails if a
   held wire moves. New and moved cells take free rows with no held met1 or
   met2 wire over them, so that the router reaches their pins.

The second clk1 buffer of macro 0 costs its read paths setup slack: at the
typical corner they become the worst setup paths of func and capture mode,
85 ps under release 1.2's worst, against target 4's 10 ps. The read order
window that meets both that clause and the order floor of +0.05 ns at the
fast corner is about 20 ps wide, under the spread between layout trials
(runs/18).

``make check-clocks`` takes the targets as a configuration of the check
(``CLOCK_TARGETS=release_1_3``, on sign-off's parasitics), and
``make clock-stages`` reports each clock net's coupling capacitance as a
share of its total from the sign-off SPEF. No crosstalk delay analysis is
made.

Release 1.4: SRAM clock gating
------------------------------

Release 1.4 changes no function. The SRAM view charges 13.8 pJ at each edge
of each clock pin whether the port is selected or not, so the fourteen SRAM
clock pins take 29.8 mW of release 1.3's 116.9 mW on the workload, while
each metric buffer port is selected in 5.2% of dec cycles and the slot
buffer's read port in 4.8% of smp cycles (``flow/power_groups.py`` on
release 1.3's sign-off run):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.3, mW
     - Release 1.4 estimate, mW
   * - SRAM clock pins
     - 29.82
     - 6.30
   * - SRAM other pins and leakage
     - 0.14
     - 0.14
   * - SRAM stated power (9.0 mW a macro, fixed)
     - 63.00
     - 63.00
   * - clock tree cells and wires
     - 8.97
     - 8.80
   * - registers
     - 7.06
     - 7.06
   * - other logic
     - 7.92
     - 7.92
   * - total
     - 116.92
     - 93.2

The estimate takes each pin's edges as its port's select rate (metric
buffer ports 0.052, slot buffer write ports 0.774, slot buffer read ports
0.048), drops the fourteen last clock buffers and their output wires, and
adds fourteen clock gates at about 3 uW each, as the design's other gates
draw. The target of 99.0 mW leaves about 6 mW of margin.

The RTL change is ``eco/power/sram_clock_gate.patch``, applied after
release 1.2's patches. In ``ppmr_sram`` each port's clock passes through the
project's clock gate (``ppmr_clock_gate``, a sdlclkp_4), enabled by the
port's select (``~p0_select_n``, ``~p1_select_n``) with ``scan_en`` on its
test enable, as on every other gate. The select is already held off in scan
shift, and ``scan_en`` passes the clock there, so shift sees the macros as
before. In func and capture mode a macro sees a rising edge only in a cycle
in which it samples a low chip select. Read data leaves the macro after the
falling edge of the read cycle and is captured at the next rising edge, as
before; with no access in that cycle the macro sees no edge and its output
simply holds.

The ECO stage (``flow/eco_power.tcl``, output ``11_eco_power``) works on the
routed release 1.3 database:

#. The last clock buffer before each SRAM clock pin drives that pin alone
   (and two antenna loads on one net): a clkbuf_8 leaf for each clk0 and a
   clkbuf_16 or clkbuf_4 for each clk1. It is replaced by a sdlclkp_4 named
   as synthesis names the gate of the patched RTL
   (``u_metric_buffer.g_sram[0].u_sram.u_p1_gate.u_cell`` and so on), so each
   branch keeps its domain's stage count. The gate takes the buffer's input
   net and drives its output net.
#. The gate stands next to its pin, in a free row outside the macro's halo.
   A sdlclkp_4 drives about like a clkbuf_4: at 30 fF and the slow corner it
   is 0.13 to 0.15 ns slower than a clkbuf_16, and at 60 fF 0.19 to
   0.21 ns. With 95 to 263 um of wire after them, the clk1 buffers' places
   would put the dec clk1 pins over the 3.40 ns insertion target, so the
   wire moves in front of the gate, where the previous clkbuf_16 drives it,
   and the gate drives only the few microns to the pin.
#. The antenna load cells on the nets the ECO routes again (seven, on the
   clk1 and region nets of the metric buffer macros) go. They add gate area
   to the old wires, the new wires get antenna repair of their own, and on
   the gates' input nets they would only slow the branch.
#. The enable is the port's chip select inverted: an inv_2 next to the gate
   takes the macro's csb net, whose pin is within 30 um of the clock pin.
#. The test enables come from ``scan_en`` through a buf_8 shared by the
   gates within 800 um of each other (seven in all), whose input joins the
   nearest ``scan_en`` net driven by a cell of drive 8 or more. The scan
   flops near the macros are few, and the first layout, which joined each
   gate to the nearest ``scan_en`` net, left 48 pins over the 0.75 ns slew
   limit at the slow corner.
#. Every other cell stays where it is. Every net whose pins did not change,
   clock or signal, is held while the router runs, and the stage fails if a
   held wire moves. Antenna repair and fill follow; hold repair runs only
   where a path fails.

The reviewed plan added 28 cells and removed 14 (gates and inverters,
buffers), before antenna diodes (about one in three new nets, as in
releases 1.2 and 1.3) and any hold buffers. It routed again the 14 input
and 14 output nets of the gates, 14 enable nets, up to 13 chip select nets
and a few ``scan_en`` nets, about 60 in all. The sign-off configuration's
goals, set then, are 50 cells added and 80 nets rerouted.

Each gate adds its latch delay and the difference in drive to its branch:
about +0.05 to +0.13 ns at the slow corner on each SRAM clock pin. The read
paths lose as much setup slack at every corner, since the macro's clock is
timed with the corner's cells, and the read order of review SR-1 rises by
as much. At the slow corner the read paths are not the worst ones. The enable must settle before the gate's clock pin
rises, which comes the gate's delay earlier than the macro's, so its setup
is that of the chip select less about 0.4 ns plus the inverter.
``make check-clocks CLOCK_TARGETS=release_1_4`` takes release 1.3's
thresholds, holds smp to 3.40 ns as well, and fails when an SRAM clock pin
is not driven by a gate of its own. ``make check-sram-gating`` compares each
pin's edges with its port's selects, edge by edge, in netlist runs of the
workload (func), of a capture burst and of scan shift.

A gated port's clock stops low after each access. The kit's SRAM views
place the access in the low phase and say nothing of a low phase held for
many cycles, so the design rests on the model's behaviour there: the macro
keeps its output and its word lines do no harm. One case comes near the
macro's same-word rule. When a symbol's pulse is in slot 15, the slot
buffer's write port stops in the low phase of the slot 15 write, and the
read port reads that word three cycles later. The metric buffer does the
same with the last word of a frame at the end of traffic. Both are listed
as assumptions (review PG-4).

Release 1.5: clock insertion on the layout as drawn
---------------------------------------------------

Release 1.5 changes no function. It brings smp and dec insertion within the
specification's 3.5 ns on our own extraction of the layout as drawn, with
the kit's cut resistances, the metal fill as laid and every wire at its
drawn width. Release 1.4 gives 3.656 ns there for dec (metric buffer macro
2's clk1) and 3.417 ns for smp, against 3.386 and 3.272 ns on sign-off's
parasitics. The targets are 3.45 ns on the drawn extraction and 3.40 ns on
sign-off's, in func and capture at the slow corner, with hclk no more than
5 ps later than in release 1.4 on either. Release 1.4's clock, power and
timing figures are kept.

Release 1.4's latest dec path, stage by stage (slow corner, func, ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Sign-off, arrival at the next input
     - Drawn, arrival at the next input
     - Difference added
     - Net load, sign-off / drawn (fF)
   * - port to controller output (or2_4)
     - 0.661
     - 0.683
     - 0.022
     - 8.1 / 8.2
   * - root (clkbuf_16, 1,456 um)
     - 1.205
     - 1.255
     - 0.028
     - 256.5 / 281.5
   * - trunk 1_1 (clkbuf_16, 1,242 um)
     - 1.833
     - 1.944
     - 0.061
     - 201.2 / 241.9
   * - region 12 (clkbuf_16, 1,153 um, 14 loads)
     - 2.446
     - 2.630
     - 0.073
     - 219.4 / 261.5
   * - read buffer (clkbuf_16, 1,109 um)
     - 2.986
     - 3.235
     - 0.065
     - 142.5 / 176.7
   * - SRAM port gate (sdlclkp_4) to clk1
     - 3.386
     - 3.656
     - 0.021
     - 10.7 / 11.0

The gap grows at every long stage with the load, about 40 fF a net, and
the wire delays differ by only a few picoseconds. Taking every fill shape
out of our extraction gives 3.462 ns, so the fill accounts for 0.194 ns of
the 0.270 ns gap. Taking out only the fill on the layer just above or below
a clock wire and within 1 um of its edges gives 3.463 ns (3.485 ns with no
margin, 3.462 ns with 2 um). The fill rules already keep fill 3 um from any
wire of its own layer, and more clearance there gives nothing. Halving
every cut's resistance gives back 16 ps more, so double cuts on the clock
nets would be worth about 10 ps and are left out. The rest of the gap is
the wide wires, whose capacitance our extraction counts at their drawn
width.

After the fill is cleared, metric buffer macro 2's clk1 is still 13 ps
over 3.45 ns, and every other sink is at 3.403 ns (macro 1's clk1) or
less. Its read buffer
stands among the metric buffer's capture gates above macro 3 and drives
1,109 um of wire round that macro to the port gate. Moved next to the
region net's pin nearest the gate (2,988 um, 1,070 um), it drives about
700 um, and the region net loses its branch to the old place. We expected
about 60 ps less at that pin; the stage gives 101 ps on sign-off's
parasitics and 129 ps on ours (runs/20). The region net is routed again
with its own rule and keeps its 13 capture gates, so their registers move
by a few picoseconds.

The ECO stage (``flow/eco_insertion.tcl``, output ``12_eco_insertion``)
works on the routed release 1.4 database:

1. It removes the fill cells and metal fill, and moves the read buffer to
   the free site nearest its wanted place, among held wires.
2. It routes the read buffer's input and output nets again, each with its
   own routing rule, and holds every other wire. It fails if a held wire
   moves.
3. It puts back the fill cells and the metal fill with the flow's fill
   rules, then removes each fill shape on the layer above or below a clock
   wire (any net of the clock trees, SRAM port gates included) that comes
   within 1 um of the wire, and fails if any is left.
4. It runs the antenna and routing checks.

The estimate is one cell moved, two nets routed again, and no cell added
before antenna repair. The sign-off configuration's goals are 4 cells
added, 1 moved and 4 nets rerouted. Sign-off's extraction leaves the fill
out, so on its parasitics only the moved buffer counts.

Clearing fill lowers metal density. The kit's density rules take 700 um
windows stepped by 70 um and want met1 to met4 between 0.35 and 0.60 and
met5 between 0.45 and 0.76. The clearance removes about 37,000 of
1,017,000 fill shapes, mostly along the long met3 and met4 clock wires,
a few percent of a window at most. The density is reported per layer and
window before and after. Release 1.4 is already under the minimum in
almost every window (review IN-2): the SRAM rows carry little metal of
their own on met2 to met5 and take no fill, and the fill rules keep fill
3 um from every wire.

The moved buffer makes macro 2's clk1 earlier by about 0.1 ns at the slow
corner and 25 ps at the fast corner. Its read order (review SR-1) falls by
less, since its capture registers move too, to about +0.25 ns and
+0.09 ns on sign-off's parasitics, above the +0.05 ns target. Its address and select inputs lose as much setup
slack, which is several nanoseconds, and the read paths gain it. The port
gate's enable must settle earlier by the same amount.

``make check-clocks CLOCK_TARGETS=release_1_5`` holds the targets on
sign-off's parasitics when SPEF_DIR is given, and on our own extraction
when it is not, each against release 1.4's figures from the same
extraction (hclk on ours against release 1.4 with its fill cleared). On
release 1.4's database it fails on our extraction (dec 3.656 ns in func
and capture, and the smp tree transition, 0.530 ns).

Release 2.0: the 100 MHz grade
------------------------------

Release 2.0 is a new layout of release 1.5's function for a 100 MHz speed
grade, smp_clk at 10.0 ns. A slot is still eight samples and one cycle, so
the converter delivers 800 MS/s and the block 5 Msymbols/s. dec_clk, hclk,
test_clk, the port budgets, skew, insertion, scan and the outline are those
of the 80 MHz grade. The die, core, pins, macro placement and power grid
pins equal release 1.5's, so either grade fits the same place in the chip,
and the same database also signs off at 80 MHz. The RTL is release 1.4's
patched copy, which release 1.5 uses, and the frequency loop keeps its 15
cycles. The frequency word counts in fractions of a cycle per sample, so its
scale in Hz and the loop bandwidth in Hz rise by 25% (:doc:`interface`).

Budgets at 10 ns
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 80 MHz
     - 100 MHz
   * - smp setup uncertainty
     - 0.375 ns
     - 0.300 ns
   * - sample inputs to their first registers (5.0 ns input delay, less
       uncertainty)
     - 7.1 ns
     - 4.7 ns
   * - half-cycle SRAM read, wire and buffers
     - about 4.4 ns
     - about 3.2 ns
   * - crossing and reset bounds that take the smp period
     - 12.5 ns
     - 10.0 ns
   * - frequency loop, 15 of 20 smp edges
     - 187.5 ns
     - 150 ns
   * - SRAM power at full activity, per macro
     - 9 mW
     - 11.25 mW

The half-cycle read leaves the wire and buffers what the half period keeps
after the read order, the clock to data, the capture register's setup and
the uncertainty. On release 1.5's layout re-timed at 10 ns that is 5.0 ns
less 0.60 ns of read order (review SR-1), about 0.44 ns of clock to data,
0.50 ns of setup (sdfxtp_1 at ss) and 0.30 ns, so about 3.2 ns, of which
the paths use 0.64 ns. The sample framing flops are not at the pins:
sample_valid and sample_start pass the enable and counter logic, about
3.8 ns of logic and wire after the uncertainty, the setup of 0.68 ns and
the capture clock's offset from the mean arrival. The 80 MHz constraints
bound both domain resets and every crossing that involves smp_clk by the
smp period, the shorter of the two periods, so the grade bounds them by
10.0 ns, dec_rst_n included. Its path crosses the block from the west pins
to the lower macro row. The hclk to dec bound stays 13.333 ns.

Measured first
~~~~~~~~~~~~~~

Release 1.5's own layout, re-timed at 10 ns on our extraction of the drawn
layout with the fill counted as ground (``make check-datapath``), misses
setup by 1.400 ns at ss with 234 failing endpoints (-1.331 ns and 233 with
the fill as laid, review GR-3): tracker
93 (integrator, cross products, discriminator and frequency word, so every
loop stage from E10 to E13), derotator multiply 90, slot energy 38 and
decision 13. No SRAM read, controller or port path fails. Synthesis for
10 ns of the same RTL gives 15,441 cells (2,957 registers), and placed in
release 1.5's floorplan with the kit's cut resistances its paths are within
0.05 ns of the clock by the placement estimate with ideal clocks (96
endpoints within 0.5 ns: tracker 50, derotator 28, decision 10, slot energy
8). Synthesis and repair therefore close the grade, and no stage is added
to the loop or at a port. Were a loop stage needed, it would change the
function and need its own interface, model, bench and review.

The flow
~~~~~~~~

The grade runs the flow's own scripts from synthesis to GDS with the
settings of ``flow/grade_100mhz.tcl`` over the stock ones
(``make r20-gds``), and builds in what releases 1.1 to 1.5 learned, so that
the layout needs no clock or power ECO.

- Synthesis reads the grade's functional constraints.
- The floorplan keeps release 1.5's core of 3,055.32 x 1,528.64 um rather
  than sizing it from the cell area, so the macro rows, pins and power grid
  come out the same.
- Each SRAM's read-data capture registers are held within 60 um of the
  macro's north edge, where dout1 leaves. Left free, the placer spread
  metric buffer macro 0's over 1,500 um toward their loads, and the region
  net that clocks them with the macro's clk1 wire drove its gates with a
  0.81 ns edge.
- Every stage's parasitics take the kit's cut resistances (release 1.5).
- The SRAM port clock gates of release 1.4 are the last cell before each
  macro clock pin and stand beside it. Each clk1 read buffer stands next to
  the pin of its region net nearest its gate (release 1.5), and read order
  stages go ahead of the gate. The read order margin of the tree step is
  0.06 ns, not 0.08 ns: with 0.08 ns it slowed read wires by delay cells
  that cost dec 0.2 ns at the slow corner for 0.06 ns at the fast one.
- A dec region whose loads lie more than 1,500 um from the hub stands half
  way to them on a trunk buffer of its own, and the dec trunk's repeater
  stands half way along it, so that no tree net reaches its loads with an
  edge over 0.5 ns. In release 2.0 that is the clk0 gate of lower-row macro
  0 alone (2,173 um); macro 1's (1,487 um) stays on a region buffer at the
  hub, with the tree's worst edge, 0.495 ns on sign-off's parasitics
  (review GR-9).
- Repair keeps 0.45 ns of setup to spare, for the metal fill that the
  flow's parasitics leave out.
- Fill keeps the stock 3 um from wires and is cleared 1 um from clock wires
  on the layers above and below (release 1.5). Fill 1.5 um from wires was
  tried, and cost the capture-mode reset path 0.42 ns under the grounded
  bound of the data-path check and dec insertion 29 ps (review GR-1), so
  spacing by each path's slack was not pursued.

Targets
~~~~~~~

Sign-off is judged at both grades on one database. At 100 MHz the locked
bench's acquisition run fails (it pairs two register reads 60 ns apart as
one status update), so that grade stays open with the run listed, and the
same database signs off at 80 MHz. ``make check-clocks``
passes in its specification configuration and with release 2.0's targets
on both extractions: smp and dec insertion at most 3.45 ns on our
extraction of the drawn layout and 3.40 ns on sign-off's, hclk at most
3.0 ns, tree pins at most 0.50 ns at ss, SRAM clock pins at most 150 ps at
tt, read order +0.05 ns or more at ss and ff. ``make check-datapath``
times setup and hold at ss and ff in every mode with the fill as laid,
bounded by grounded fill for late paths and no fill for early ones.
``make check-dropin`` compares the DEF with release 1.5's.

Release 2.1: status reads
-------------------------

Release 2.1 is release 2.0's database, unchanged, signed off at both grades
with a corrected testbench. Release 2.0's bench read STATUS and then
FREQ_WORD 60 ns apart and required both to come from one loop state, within
a window of smp lines that was set at 12.5 ns. The two reads can fall on
either side of a new status snapshot, and at 10 ns they did in the
acquisition run, so the 100 MHz grade stayed open. The design was right and
the specification left the case open, so release 2.1 states what every
status read returns (:doc:`interface`, section Status reads) and judges
each read by that rule.

- The rule: a read returns the status register at the hclk edge that starts
  its data phase. The snapshot there was taken more than 2 Th and at most
  8 Th + 6 Ts before that edge (40 to 235 ns at 80 MHz, 40 to 220 ns at
  100 MHz), and no read returns an older snapshot than one before it.
  LOCK is updated one smp_clk edge ahead of FREQ_WORD, so one snapshot can
  pair a new LOCK with the previous word. Software pairs LOCK with
  FREQ_WORD by reading FREQ_WORD, STATUS and FREQ_WORD back to back until
  the words agree. smp_rst_n must stay low for 3 hclk cycles, because the
  RTL's hclk side can miss a shorter pulse (review ST-1, ST-2).
- The model writes every candidate's loop states with the smp lines at
  which each can start (exact for loop updates, a span for restarts and
  resets), and one file per grade with the age bounds. The bench
  time-stamps every line and every read's data phase, and accepts a read
  whose value is a state that its own window can hold, with the reads of a
  check in snapshot order.
- The RTL, the constraints and the layout do not change. The final DEF
  stays byte for byte that of release 2.0, and the same configurations sign
  it off: ``signoff/ppmr_rx_100mhz.toml`` at 100 MHz and
  ``signoff/ppmr_rx_r20_80mhz.toml`` at 80 MHz.

Release 2.2: metal fill by the kit's rules
------------------------------------------

Release 2.2 is release 2.1's routed database with its metal fill laid
again, a metal-only ECO for both grades. Every cell, wire, via, power shape
and pin stays as release 2.1 has it, and the function does not change.
Releases 1.1 to 2.1 kept the platform's fill rules, and almost every
700 um window stayed under the kit's minimum density.

The kit's fill rules
~~~~~~~~~~~~~~~~~~~~

The kit's fill is generated by the styles of its Magic technology file
(cifoutput style wafflefill, sections MET1 fill to MET5 fill). Fill is
squares, each size with its own distance to drawn metal. The kit's Magic
density check script takes 700 um windows stepped by 70 um and wants met1
to met4 between 0.35 and 0.60 and met5 between 0.45 and 0.76. The kit's
KLayout density deck, which sign-off runs with ``[decks] density = true``,
only bounds each metal from above over the whole die, so the windows are
judged by our own report (``flow/fill_density.py``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Square (um)
     - Spacing (um)
     - To drawn metal (um)
   * - met1, met2
     - 2.00, 1.00, 0.58, 0.30
     - 0.8 between 2 um squares, else 0.2
     - 3.0, 3.0, 0.5, 0.3
   * - met3, met4
     - 2.00, 1.00, 0.58, 0.50
     - 0.8 between 2 um squares, else 0.3
     - 3.0, 3.0, 0.5, 0.4
   * - met5
     - 5.00, 3.00
     - 1.6
     - 3.0, 3.0

These are the fill generator's settings, not DRC rules. The DRC rules that
bind fill are the metals' width, spacing and minimum area, and every kit
square meets them. The platform's rules, which the flow used up to release
2.1, differ in four ways. We take the kit's, since they are the process's
own fill and keep the minimum areas:

- every square keeps 3 um from every other shape, so no fill lies between
  the rails and cells of a standard-cell row (the kit's 0.58 and 0.30 um
  squares fit there);
- 2 um squares stand 0.3 um apart, where the kit's generator sets 0.8 um;
- met3 and met4 take 0.4 um squares, which are no size of the kit's and
  whose 0.16 um2 is under the layers' minimum area of 0.24 um2 (rules m3.6
  and m4.4a of the kit's DRC deck). Sign-off's DRC deck does not read
  fill, so releases 1.1 to 2.1 carry 27,087 such squares unchecked;
- fill stays 70 um inside the outline. The kit sets no such band. The
  modem spine abuts the north edge and may draw metal at the shared edge,
  so fill keeps the kit's largest distance, 3 um, from the outline.

The squares are laid densest first: 1 um squares, 0.2 or 0.3 um apart,
cover 69% (met1, met2) or 59% (met3, met4) of an open area, where the kit's
own order starts with 2 um squares 0.8 um apart, which cover 51%. So the
2 um squares are not used on met1 to met4. Each pass lays its squares on
grids from the origin and from offsets of a quarter and a half pitch, so
that narrow strips between wires get fill (``flow/fill_layout.py``). The
die is filled in tiles of 280 um that work over a margin of 60 um and keep
the squares whose corner lies in them; the grids are global, so the tiles
lay what one pass over the die would.

Measured first
~~~~~~~~~~~~~~

On release 2.1 (die 3,075.56 x 1,550.40 um, 4.768 mm2), from the GDS of
runs/22:

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn metal (mm2)
     - Of it in the SRAMs
     - Fill (mm2)
     - Fillable, kit's rules
     - Fillable, platform's rules
     - Windows under the minimum
   * - met1
     - 0.951
     - 0.438
     - 0.111
     - 1.489
     - 0.141
     - 490 of 490
   * - met2
     - 0.528
     - 0.438
     - 0.774
     - 2.335
     - 0.874
     - 472
   * - met3
     - 0.236
     - 0.103
     - 0.732
     - 2.289
     - 0.811
     - 482
   * - met4
     - 0.265
     - 0.048
     - 0.920
     - 2.293
     - 1.028
     - 458
   * - met5
     - 1.095
     - 0
     - 0.654
     - 1.586
     - 1.343
     - 490

Fillable area is the die, less the band, the drawn metal grown by the
smallest square's distance and the SRAM outlines on met1 to met4 (the
platform's: 3 um and a 70 um band). The seven SRAMs cover 1.992 mm2, 42%
of the die. Their abstract obstructs met1 to met4 over the whole macro, so
no fill goes there, and their own metal covers 22% of the macro on met1 and
met2, 5.2% on met3 and 2.4% on met4. On met5 the power straps are 3.2 um
wide every 13.6 um, so after the 3 um distance a strip of 4.4 um is left
between them. One row of 3 um squares fits in it and no 5 um square does,
which gives at most 0.379 in every window, where filling the whole strip
would give 0.56.

We call a window beyond reach when the densest fill that the kit's squares
allow on release 2.1's drawn metal, with no other clearance, leaves it
under the minimum (``make r22-densest``). That fill leaves 442, 289, 450,
406 and 490 windows under on met1 to met5, and none over the maximum (met2
reaches 0.529). Filling a window's whole fillable area, which no square
fill can do, would bring most of them over the minimum, so each listed
window carries both figures (``make r22-density`` writes them).

Fill counts as load on the nets beside it, and our extraction of the drawn
layout counts it as ground for late paths (``make check-datapath``). With
the kit's fill everywhere and only release 2.1's clock clearance, at
100 MHz and ss:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Kit's fill, clocks kept clear
   * - Setup, func
     - +0.823 ns
     - +0.690 ns
   * - Setup, capture
     - +0.097 ns
     - -0.400 ns (the reset path, 70 endpoints)
   * - Hold, func (ss, ff)
     - +0.305, +0.100 ns
     - +0.240, +0.088 ns
   * - Hold, shift (ss, ff)
     - +0.257, +0.105 ns
     - +0.199, +0.085 ns
   * - hclk insertion
     - 2.043 ns
     - 2.053 ns

By class of net, the late-path capacitance in func rose 5.4% on the clock
nets, 15% on the reset path, 25% on the SRAM read paths, 21% on the port
paths and 14% on every other net. The hold loss is the hclk tree's: its
root net gained 15 fF, so the capture clock of the hresetn removal check
came 64 ps later. The func loss is in the slot energy and decision
multipliers, whose nets lie beside the new fill.

Clearances by class
~~~~~~~~~~~~~~~~~~~

The ECO finds each class by query on the timing graph in func and in
capture at 100 MHz, with the fill out (``flow/fill_classes.tcl``), and
keeps fill at a distance from each class's wires on its own layer and on
the layers above and below (``flow/fill_settings.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Same layer
     - 1 and 2 layers away
   * - clock
     - the clock network, from each clock source to the register and SRAM
       clock pins, the controllers' gate and mux outputs included (654)
     - 3.0 um
     - 2.0 and 1.0 um
   * - reset_path
     - the fanout of dec_rst_n and smp_rst_n (176)
     - 3.0 um
     - 1.0 and 1.0 um
   * - timing
     - every net whose driver has under 1.2 ns of setup slack in func or
       capture at 100 MHz (about 1,800)
     - 3.0 um
     - 1.0 um and none
   * - sram_read
     - the fanout of every SRAM read data pin (943)
     - the kit's
     - none
   * - port
     - the fanout of every data input and the fanin of every output (1,282)
     - the kit's
     - none

Every other net keeps the kit's distances. Four layouts led to these
figures, each judged on our extraction at both corners (runs/23): the
clock network 3 um clear on every layer, with the SRAM read and port
classes at 3 and 1 um, met every timing target but took the most density;
the clock network 1 um clear on the two layers each side lost 44 ps of
hold and 9 ps of hclk insertion. A net outside every class lost at most
0.19 ns to the kit's fill in the first layout, and no path at 80 MHz, in
shift or at either grade's 1.2 ns limit comes near a target after that.

The ECO
~~~~~~~

``flow/eco_fill.tcl`` reads release 2.1's database, removes its fill,
writes the classes' keep-outs, lays the squares around the drawn metal of
release 2.1's GDS and adds them to the database, which it writes as
``9_fill``. The stage then compares the DEF with release 2.1's section by
section: every section but FILLS must be the same line for line, and FILLS
must hold squares on met1 to met5 only (``flow/check_metal_only.py``); the
netlist must be the same byte for byte. The GDS is streamed from the DEF
as before. ``make check-fill-rules`` holds every fill shape of the final
GDS to the kit's squares and distances, ``flow/check_fill_keepouts.py``
holds it clear of every class keep-out, and ``make r22-density`` reports
every window, with each window out of range set against the densest
fill's figure for it.

Targets
~~~~~~~

Release 2.2 is signed off at both grades by
``signoff/ppmr_rx_r22_100mhz.toml`` and ``signoff/ppmr_rx_r22_80mhz.toml``,
each with the kit's density deck, a [frozen] table from release 2.1's DEF
that allows no added, removed, resized or moved cell, and setup and hold
goals 10 ps under release 2.1's sign-off figures. Sign-off's extraction
leaves the fill out, so its timing should not move. On our extraction,
``flow/datapath_reference.py`` holds setup to at most 50 ps and hold to at
most 10 ps under release 2.1's figures in every mode and corner at both
grades, and ``make check-clocks`` holds smp and dec insertion to 3.45 ns
and hclk to at most 5 ps over release 2.1's.

Release 2.3: crosstalk bound and clock margins
----------------------------------------------

Release 2.3 is release 2.2's routed database with a cell ECO for both
grades: hold delay cells on the paths that the crosstalk bound fails, two
buffers of the capture-mode reset path resized, one dec region buffer
moved. Every other cell and wire stays
as release 2.2 has it, the metal fill is laid again by release 2.2's rules
around the new wires, and the function does not change.

The crosstalk bound
~~~~~~~~~~~~~~~~~~~

Up to release 2.2 every timing figure took each coupling capacitance as
grounded at its nominal value. We now bound crosstalk on our extraction of
the drawn layout (``make check-crosstalk``): late paths take every
coupling to another signal net at twice its value and early paths take it
at zero, launch and capture clock paths included. The fill stays as the
data-path check takes it, grounded for late paths and removed for early
ones, so the coupling to fill and to the supplies is grounded in both. The
extraction keeps every coupling (threshold 0 fF, where the default of
0.1 fF grounds 8% of the coupling at its nominal value), and the timer
reads the same extraction with ``-coupling_reduction_factor`` 2 for max
and 0 for min. Hold keeps the common clock path credit, since launch and
capture are the same edge. Setup is judged without it, because the two
edges are a cycle apart and their aggressors can differ.

This is a bound, not a crosstalk analysis: no timing windows and no
aggressor alignment. Every aggressor is taken to switch against the victim
on late paths and with it on early ones.

On release 2.2 the bound fails in three places, at both grades:

.. list-table::
   :header-rows: 1

   * - Check
     - Nominal
     - Bound
     - Where
   * - Hold, func and capture, ff
     - +0.101 ns
     - -0.046 ns (25 endpoints)
     - sample_data inputs into u_sample_in, one u_tracker sum
   * - Hold, shift, ff
     - +0.106 ns
     - -0.015 ns
     - scan_in[4] into u_fifo.drop_count[12]
   * - Setup, capture, ss, 100 MHz
     - +0.253 ns
     - -0.102 ns (27 endpoints)
     - the dec_rst_n recovery path into u_metric_buffer

The input holds fail because their budget is referenced to a register
clock pin: the reference branch of the smp tree runs early at zero
coupling while the capturing branch runs late at twice, and the input
wire after its delay cell loses its coupling too. The timer gives no
common path credit between the reference pin and the capture clock, which
accounts for 37 ps of the -0.046 ns. The recovery path is the 10 ns
``set_max_delay`` from dec_rst_n through 40 buffers to the metric buffer's
capture registers, and loses 0.355 ns of slack on the bound.

Fixes
~~~~~

Each path is fixed where it loses its slack (``flow/eco_margin.tcl``,
settings in ``flow/eco_margin_settings.tcl``):

- the buffer or delay cell in front of every sample_data register, and of
  two FIFO scan inputs, becomes a slow delay cell unless it is one
  already. A first list of the pins under 20 ps on release 2.2 left a
  neighbour at -0.004 ns once its neighbours' cells had moved, so every
  sample_data input takes it (58 cells change):

  .. list-table::
     :header-rows: 1

     * - Cell
       - Becomes
       - At ff, 12 fF
     * - dlygate4sd1_1, dlygate4sd2_1
       - dlygate4sd3_1
       - 0.17 to 0.42 ns
     * - clkdlybuf4s25_2
       - clkdlybuf4s50_1
       - 0.18 to 0.36 ns
     * - buf_2, clkbuf_1
       - dlygate4sd3_1
       - 0.08 to 0.42 ns

  dlygate4sd2_1 is only 11 ps slower than dlygate4sd1_1 at ff. The
  sample_data inputs keep over 2 ns of setup slack at ss on the bound,
  the scan inputs over 10 ns;
- where a register drives the data pin straight and the bound leaves
  under 20 ps of hold (14 u_tracker sums, five scan inputs of the
  decision bank and the FIFO, and one of the metric buffer that
  came under in a trial of the clock changes), a dlygate4sd1_1 goes in front of the pin. Setup
  at these pins is over 7 ns;
- the two buffers of the reset path with the slowest edges, each driving
  8 to 12 loads with a buf_4, become buf_8.

Cells that grow are placed again at the nearest free site among the held
wires, inside their placement region where they have one; a cell of the
same width keeps its place.

Clock margins
~~~~~~~~~~~~~

The dec tree's edges and insertion are limited by its root. The root
buffer, a clkbuf_16 at the west edge, drives 1,479 um of met3 to the four
trunk buffers, and its edge there, 0.482 ns at ss on our extraction, is
the tree's slowest. The wire's capacitance sets it: coupling is 15% of the
net's 0.26 pF and the fill under 0.2%, and no cell of the library drives
0.26 pF with a faster edge. Every dec sink sits behind that edge, and the
latest, metric buffer macro 2's clk1 (3.424 ns), has a read buffer and
its gate below the region. We measured four ECOs on trial layouts from release 2.2, each with the
fill laid again and our extraction at ss, before the one that release 2.3
takes (last row; its own figures are in the run record):

.. list-table::
   :header-rows: 1

   * - Change
     - Root edge
     - Latest dec sink
   * - Release 2.2
     - 0.482 ns
     - 3.424 ns
   * - Trunk buffers moved 215 um back along the root wire
     - 0.466 ns
     - 3.455 ns
   * - Macro 1's clk0 region on a trunk buffer of its own, half way out
     - 0.507 ns
     - 3.442 ns
   * - Root and trunk nets at twice the tree's spacing
     - 0.541 ns
     - 3.458 ns
   * - Repeater half way along the clk0 region wire
     - 0.484 ns
     - 3.439 ns (the clk0 pin)
   * - Macro 2's read buffer a clkbuf_16, with the change below
     - 0.483 ns
     - 3.412 ns
   * - Macro 1's clk0 region moved 450 um out (release 2.3)
     - 0.483 ns
     - 3.424 ns

Moving wire from the root to the trunk nets slows every region's input
edge more than it speeds the root. A fifth trunk buffer lengthens the root
wire. The wider spacing sent the root net round on met1 and met2 for
338 um. A repeater adds a stage to the one branch. None meets both the
0.45 ns edge and the 3.40 ns insertion. The larger read buffer takes 12 ps
off the latest sink on our extraction, but on sign-off's parasitics its
input slows its region net's edge to 0.476 ns and the latest sink by 8 ps,
so release 2.3 leaves it. A root that meets both targets needs a stage
more, which costs every dec sink about 0.26 ns unless the rest of the tree
is built again round it: a new tree, which is a new layout from the tree
step on. So release 2.3 keeps the root and makes one change, which the
table's last row gives: the region buffer of macro 1's clk0 gate (GR-9)
moves 450 um out along its own wire, on its trunk net, so that its wire
of about 1,600 um becomes about 1,150 um and its edge on sign-off's
parasitics, 0.495 ns in release 2.2, falls under 0.45 ns. On that trial
the dec tree's worst edge on sign-off's parasitics is 0.448 ns, on macro
2's read region net, and dec insertion 3.306 ns; on ours the root keeps
0.483 ns and the read region net 0.453 ns.

The read order (SR-1) at ff cannot reach 0.10 ns in the same tree. Each
capture register's clock leaves the region net one gate after the macro's
clk1 branch does, which has a read buffer and a gate, and at ff that
branch is only about 78 ps later; the derates take about 0.11 ns of it
and the credit gives back 0.09 ns. Making clk1 later at ff by the missing
45 ps makes it about 120 ps later at ss, past the insertion target.
Tapping the capture gates earlier takes them a whole stage earlier, and
dec skew then passes 0.6 ns. Both need the new tree.

Fill
~~~~

The fill stage lays the fill again as release 2.2 did. The net classes
are release 2.2's, together with those found on the ECO's database: that
database has no fill and so reads more slack, and by itself it would give
59 fewer nets the timing class and lose up to 70 ps of setup on the bound.
The union gives every net of release 2.2 its class and classes the new
nets.

Targets
~~~~~~~

Release 2.3 is signed off at both grades by
``signoff/ppmr_rx_r23_100mhz.toml`` and ``signoff/ppmr_rx_r23_80mhz.toml``,
each with a [frozen] table from release 2.2's DEF that keeps the logic,
pins, outline, clock tree and the place of every cell but those the ECO
moves, ECO goals that count exactly the plan's changes, and setup and hold
goals 10 ps under release 2.2's sign-off figures. On our extraction
``make check-crosstalk`` must pass at both grades, ``make check-datapath``
holds setup and hold to release 2.2's figures as before, and ``make
check-clocks CLOCK_TARGETS=release_2_3`` holds smp and dec insertion to
3.40 ns and the dec tree's edge to 0.45 ns at ss on both extractions, the
read order to 0.10 ns at ss and ff and every SRAM clock pin to 150 ps at
tt, with the crosstalk bound's figure of each reported beside it
(``CLOCK_COUPLING_BOUND=1``). The clock figures come from the 100 MHz
grade's constraints and hold for both grades, since the tree and its
parasitics are the same and no clock figure depends on the period.
``make r23-density`` fails if any layer has fewer windows in the kit's
range than release 2.2.

Three of the clock targets fail by the reasons above, on our extraction:
the dec tree's edge (the root), dec insertion, and the read order at ff on
metric buffer macros 0 to 2 and slot buffer macro 1. They stay listed in
signoff/pending with their figures, and ``signoff-r23`` fails on them.
