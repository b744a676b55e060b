==================
ppmr_rx interfaces
==================

``ppmr_rx`` has three functional interfaces, each on its own clock: the
sample bus from the converter interface block (smp_clk), the AHB-Lite
register port (hclk) and the metric link to the decoder (dec_clk). The
internal arithmetic that produces the metrics is in :doc:`plan`.

Release 1.2 changes one thing at these interfaces: a write to DROP_COUNT
clears the drop count (`Clearing DROP_COUNT`_). In release 1.1 that write
got an ERROR response and had no effect. Ports, the other registers and the
timing are unchanged. Text that release 1.2 changed is marked (1.2).

Release 2.0 is the 100 MHz speed grade of the same function, with smp_clk at
100 MHz. Every port, register and cycle count in this document holds for
both grades, and only the figures in time and in Hz change (`Speed
grades`_).

Release 2.1 changes no port, register or cycle. It states what a read of
STATUS.LOCK, FREQ_WORD or DROP_COUNT returns (`Status reads`_), which
release 2.0 left at "a few hclk cycles". Text that release 2.1 added is
marked (2.1).

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - smp_clk
     - in
     - 1
     -
     - sample clock, 80 MHz (100 MHz in the 100 MHz grade)
   * - dec_clk
     - in
     - 1
     -
     - decoder clock, 75 MHz
   * - hclk
     - in
     - 1
     -
     - register port clock, 50 MHz
   * - test_clk
     - in
     - 1
     -
     - scan shift clock and controller slow clock, 20 MHz
   * - smp_rst_n
     - in
     - 1
     - async
     - smp domain reset, active low
   * - dec_rst_n
     - in
     - 1
     - async
     - dec domain reset, active low
   * - hresetn
     - in
     - 1
     - hclk
     - AHB reset, active low, released synchronously with hclk
   * - test_mode
     - in
     - 1
     - static
     - 1 in scan shift and capture
   * - scan_en
     - in
     - 1
     - test_clk
     - 1 in scan shift
   * - scan_in
     - in
     - 8
     - test_clk
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - test_clk
     - scan chain outputs, low while scan_en is 0
   * - sample_data
     - in
     - 96
     - smp_clk
     - lane k: I at [12k+5:12k], Q at [12k+11:12k+6], lane 0 earliest
   * - sample_valid
     - in
     - 1
     - smp_clk
     - the cycle carries one slot
   * - sample_start
     - in
     - 1
     - smp_clk
     - the slot is data slot 0 of a symbol
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - hreadyout, hresp, hrdata[31:0]
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - met_metrics
     - out
     - 96
     - dec_clk
     - metric of slot k at [6k+5:6k]
   * - met_decision
     - out
     - 4
     - dec_clk
     - hard decision
   * - met_last
     - out
     - 1
     - dec_clk
     - last symbol of a 256-symbol frame
   * - met_valid
     - out
     - 1
     - dec_clk
     - a record is offered
   * - met_ready
     - in
     - 1
     - dec_clk
     - the decoder takes the record

Sample bus
==========

A slot is taken at every smp_clk rising edge with sample_valid high.
sample_start high on such an edge marks data slot 0 of a symbol; the next 15
valid slots are data slots 1 to 15, and later valid slots up to the next
sample_start are guard slots, which are not used. A symbol is decided once its
slot 15 has been taken. A sample_start that arrives before slot 15 of the
current symbol discards that symbol and starts a new one. Valid slots before
the first sample_start after reset are ignored. sample_start is ignored when
sample_valid is low.

The nominal stream is one sample_start every 20 valid slots. The bus has no
back-pressure: while the decoder keeps up, every symbol is delivered.

The NCO phase advances only on valid slots, as :doc:`plan` defines. The
frequency word computed from a symbol is used from the 15th smp_clk cycle
after the cycle in which that symbol's slot 15 was on the pins.

Metric link
===========

A record moves at a dec_clk rising edge where met_valid and met_ready are both
high. While met_valid is high and met_ready low, met_valid and the record
hold. met_ready may fall and rise in any cycle. Records leave in symbol order
in frames of exactly 256; met_last is high on the 256th record of each frame
and low on all others. A frame is offered only after all its 256 records have
been written into the metric buffer, so the first record of a frame leaves at
least 256 symbols (about 64 us) after that symbol arrived.

Two frames are buffered. While the decoder reads one frame, the next fills.
If both frames are full and the decoder does not read, the FIFO fills and each
further symbol is dropped whole at the smp side and counted in DROP_COUNT.
Frames stay 256 records long across drops, because drops only remove symbols
before they are written.

Registers
=========

The register port is an AHB-Lite slave with zero wait states for OKAY
responses. Every register is 32 bits; bits not listed read as 0 and ignore
writes. Addresses are byte addresses within the 4 KB window.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x50504D52
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - [0] TRACK_EN, loop filter enabled
   * - 0x008
     - FREQ_INIT
     - RW
     - 0x00000000
     - [15:0] initial frequency word
   * - 0x00C
     - LOOP_GAIN
     - RW
     - 0x00000804
     - [3:0] KP_SHIFT, [11:8] KI_SHIFT
   * - 0x010
     - METRIC_SCALE
     - RW
     - 0x00000040
     - [7:0] metric scale
   * - 0x014
     - LOCK_THRESH
     - RW
     - 0x00000040
     - [11:0] discriminator threshold for lock
   * - 0x018
     - BURST
     - RW
     - 0x00000000
     - [1:0] smp capture pulses, [3:2] dec capture pulses (0, 1 or 2; 3 gives 2)
   * - 0x020
     - STATUS
     - RO
     - 0x00000000
     - [0] LOCK, [1] CONFIG_BUSY
   * - 0x024
     - FREQ_WORD
     - RO
     - 0x00000000
     - [15:0] frequency word in use
   * - 0x028
     - DROP_COUNT
     - RO, write clears (1.2)
     - 0x00000000
     - [15:0] symbols dropped, saturating; a write clears the count

Responses
---------

A transfer is taken when hsel, hready and htrans[1] (NONSEQ or SEQ) are high.
IDLE and BUSY transfers get OKAY and do nothing. A taken transfer gets a
two-cycle ERROR response (hreadyout low with hresp high, then both high) and
has no effect when any of these holds:

- haddr is not one of the addresses above, or is not word aligned;
- hsize is not 3'b010 (32 bits);
- it is a write to a read-only register (ID, STATUS, FREQ_WORD).

A write to DROP_COUNT is not an error (1.2). Like any write it gets OKAY
with no wait state when it is 32 bits wide and word aligned, and ERROR with no
effect otherwise.

Addresses 0x01C and 0x02C to 0xFFF are not mapped. A transfer presented in
the second cycle of an ERROR response is taken. hrdata is 0 outside the data
phase of a read.

A write takes effect at the end of its data phase. A read in the next
transfer, to the same register, returns the written value. DROP_COUNT is the
exception, since its write only starts a clear in the smp domain.

Configuration set
-----------------

CTRL, FREQ_INIT, LOOP_GAIN, METRIC_SCALE and LOCK_THRESH form the
configuration set. The smp domain uses its own copy of the set, which the hclk
side sends whole: it copies the set into a held register, raises a request,
and keeps the held copy until the smp side has captured it and acknowledged.
STATUS.CONFIG_BUSY is 1 from a write until the set that contains it has been
acknowledged, and likewise from hresetn, and from the third hclk rising edge
after the smp domain leaves reset, which it does on the second smp_clk rising
edge after smp_rst_n rises (one edge more for each synchronizer that resolves
late: the smp reset synchronizer adds an smp_clk edge, the hclk synchronizer
that carries the release to the hclk side an hclk edge), until the set then
sent has been acknowledged. After hresetn it reads 1 from the first data
phase after the release. After an smp reset it reads 1 in a data phase that
starts on that edge. With no write or set pending, a STATUS read during the
smp reset or in a data phase that starts before that edge returns
CONFIG_BUSY = 0. Counted from the pin, that edge comes at most 2 Ts + 3 Th
after smp_rst_n rises (85 ns at 80 MHz, 80 ns at 100 MHz), and at most
3 Ts + 4 Th where both synchronizers resolve late (117.5 ns at 80 MHz,
110 ns at 100 MHz), with Th the hclk period and Ts the smp_clk period.

- A write to a configuration register starts a transfer if none is pending.
  A write made while a transfer is pending is sent in the next transfer, so
  the bus never stalls and the smp copy always ends equal to the registers.
- A set carries a load-frequency flag, which is raised by a write to
  FREQ_INIT (even of the same value) and by the resend after a reset. Other
  writes leave the loop state unchanged.
- A set also carries a clear flag (1.2), which is raised by a write to
  DROP_COUNT and by nothing else. A DROP_COUNT write starts a transfer like a
  configuration write, and the set that it sends holds the current register
  values, so it changes nothing on the smp side except the count.
- The set is sent again after hresetn, with the reset values and the flag,
  and again whenever the smp domain leaves reset, with the current values and
  the load-frequency flag. A pending clear flag rides along with the
  resend after an smp reset, and hresetn discards it
  (`Clearing DROP_COUNT`_).
  The held set is reset by hresetn, so a set in transit when hresetn falls
  can be captured with any mix of written fields and fields already at
  their reset values, every field reset included, and with its
  load-frequency flag as written or 0. The smp side can capture such a set
  only if an smp_clk rising edge took its request before hresetn cleared
  it. The request rises on the hclk rising edge one cycle after the data
  phase of the write (with no set in transit), so if no smp_clk rising edge
  comes between 0.5 ns before that hclk edge and 0.5 ns after hresetn
  falls, the set is never captured, and the smp side keeps the set it held
  before the write. The default set that follows the release then overwrites every
  field and restarts the loop, about 10 cycles later. The clear flag alone has
  no reset, so it is captured whole or not at all (1.2).
- The smp side applies a set as soon as it captures it. METRIC_SCALE is taken
  once per symbol, when the symbol is decided; the loop gains, TRACK_EN and
  LOCK_THRESH at the next loop update. The time from the write to the capture
  is not fixed, because the domains are asynchronous (about 4 smp_clk cycles
  plus 2 hclk cycles).

Frequency loop
--------------

When a set with the load-frequency flag is captured, the frequency word is
set to FREQ_INIT, the integrator and the lock count to 0. Each decided symbol
then updates the loop as :doc:`plan` gives. FREQ_WORD and STATUS.LOCK reach
the register port through the status snapshot (`Status reads`_).

Status reads
------------

STATUS.LOCK, FREQ_WORD and DROP_COUNT come from one status snapshot (2.1).
The smp side takes the three fields together at one smp_clk rising edge,
raises a request and holds the snapshot until the hclk side has acknowledged
it. The hclk side copies the snapshot into its status register when the
request arrives, and the smp side takes the next snapshot once the
acknowledge has gone round. A read of any of the three registers returns the
status register as it stands at the hclk rising edge that starts the read's
data phase, which includes a copy made on that edge. STATUS.CONFIG_BUSY is
not part of the snapshot, since it belongs to the hclk side.

The timing follows from the four crossings of the handshake. Each passes
through a two-stage synchronizer, whose output takes a new level more than
one and at most two cycles of its clock after the input, and the register
behind it acts on the next edge. With Th the hclk period and Ts the smp_clk
period:

- a snapshot reaches the status register more than 2 and at most 3 hclk
  cycles after the edge that took it;
- two snapshots are taken more than 4 Th + 4 Ts and at most 6 Th + 6 Ts
  apart;
- a read therefore returns a snapshot taken more than 2 Th and at most
  8 Th + 6 Ts before the edge that starts its data phase. That bound is
  reached when a snapshot arrives one hclk cycle after that edge, so the
  read returns the one before it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz grade
     - 100 MHz grade
   * - Snapshot to status register
     - 40 to 60 ns
     - 40 to 60 ns
   * - Snapshot to snapshot, 4 Th + 4 Ts to 6 Th + 6 Ts
     - 130 to 195 ns
     - 120 to 180 ns
   * - Age of the snapshot a read returns, 2 Th to 8 Th + 6 Ts
     - 40 to 235 ns
     - 40 to 220 ns

These bounds hold while both clocks run at their periods and every
smp_rst_n pulse lasts at least 3 hclk cycles (below). The smp side takes no
snapshot while smp_clk stops, for example through a capture burst in test
mode, so reads then return the last one for as long as the clock stays
stopped. The first snapshot after hresetn is the other exception (below).
The bounds are outer bounds. Over the hclk phases of the unit simulation in
``make check-status-unit`` the ages lie between 42.5 and 195 ns at 80 MHz
and between 50 and 200 ns at 100 MHz.

The snapshot holds the loop as it stood just before its smp_clk edge. For
example, in the 100 MHz grade a FREQ_WORD read whose data phase starts at
10 us returns the word that the loop held at some instant between 9.780 and
9.960 us. In regular traffic the word changes at most once a symbol
(200 ns), so the read returns either of at most two words. Symbols without
guard slots, or a restart of the loop, can give three.

Two reads can return two different snapshots even when they are back to
back, but a read never returns an older snapshot than a read before it. The
register only ever takes a newer snapshot, and no two copies are closer than
4 Th + 4 Ts (120 ns in the 100 MHz grade), so reads whose data phases span
less than that see at most two snapshots. Reads of STATUS and then FREQ_WORD
60 ns apart are therefore not always from one snapshot. The resets are the
exception to the ordering, because they set the status register to 0, as
described below.

Within one snapshot the three fields are taken at the same edge. The loop
updates LOCK on the 12th smp_clk edge after a symbol's slot 15 and
FREQ_WORD on the 13th, so a snapshot taken on the 13th edge pairs that
symbol's LOCK with the previous symbol's FREQ_WORD, one loop update behind
the LOCK bit beside it.

To read LOCK and FREQ_WORD from one snapshot, software reads FREQ_WORD,
STATUS and FREQ_WORD as three back-to-back transfers. Their data phases span
two hclk cycles, so at most one new snapshot arrives among them. If the two
words are equal, the LOCK read between them comes from a snapshot with that
word (with the remark above on the 13th edge). If they differ, a snapshot
arrived in between, and software repeats the three reads. Idle cycles
between the transfers are allowed as long as the first and the last data
phase start at most 6 hclk cycles apart, because two copies are at least 7
hclk cycles apart. Beyond that two snapshots can arrive, and equal words no
longer prove one snapshot.

A set with the load-frequency flag restarts the loop (a FREQ_INIT write, the
default set after hresetn, the resend after an smp reset). Reads of LOCK and
FREQ_WORD can return the loop from before the restart for a while after
CONFIG_BUSY falls, because the snapshot that shows the restart is taken
after the capture. The bound is the one that `Clearing DROP_COUNT`_ derives,
since the restart happens on the edge of the clear: a read that starts 12
hclk cycles or more after the data phase of the first STATUS read that
returns CONFIG_BUSY = 0 returns the restarted loop. For the resend after an
smp reset, that STATUS read must start 6 or more hclk cycles after smp_rst_n
rises, because an earlier one can return CONFIG_BUSY = 0 before the resend
is pending: CONFIG_BUSY rises up to 3 Ts + 4 Th after the pin, which is at
most 120 ns at both grades (`Configuration set`_).

smp_rst_n must stay low for at least 3 hclk cycles (60 ns). The hclk side
sees the smp reset through a two-stage synchronizer, and a shorter pulse can
be missed there. The smp side is then reset while the hclk side neither
clears the status register nor sends the set again, so the smp copy keeps
the reset values of the configuration. A pulse that ends while a request is
inside the hclk synchronizer can also leave three transitions in the status
handshake instead of one, after which the hclk side copies every 2 to 3 hclk
cycles and a copy can meet a change of the snapshot, so a read can return a
mix of two snapshots. In the design review's directed simulation (review
ST-1, ST-2) pulses of 10 ns and more were never missed and pulses up to
18 ns gave the fast handshake, so the minimum leaves a margin of more than
three times. In ``make check-status-unit-faults``, 1 ns pulses were missed 5
times in 100 at 80 MHz and 15 times at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Case
     - Read returns
   * - hresetn low
     - No transfer is taken. The status register is reset to 0.
   * - Reads after hresetn rises
     - 0 until the first snapshot reaches the register, at most 3 Th + 3 Ts
       after the release (97.5 ns at 80 MHz, 90 ns at 100 MHz). That
       snapshot can be the one that the smp side was holding at the reset,
       whose own copy, due up to 3 hclk cycles after hresetn fell, was
       lost. Until the second copy a read can therefore return a snapshot
       up to the reset's low time plus 11 Th + 6 Ts old (295 ns at 80 MHz,
       280 ns at 100 MHz, plus the low time), an exception to the age
       bound. The age bound holds again from the second copy, which comes
       at most 6 Th + 6 Ts after the first. LOCK and FREQ_WORD show the
       loop restarted by the default set within the 12-cycle bound above.
   * - smp_rst_n low
     - LOCK, FREQ_WORD and DROP_COUNT read 0 from the fourth hclk cycle after
       smp_rst_n falls. A read in the first three cycles is undefined and
       must be discarded: the reset clears the snapshot asynchronously, so a
       copy on the same edge can take each bit old, cleared or metastable.
       The pulse must last at least 3 hclk cycles, as above.
   * - Reads after smp_rst_n rises
     - 0 until the first snapshot after the release reaches the register.
       That snapshot is taken on the fifth smp_clk rising edge after the pin
       rises (two edges of the reset synchronizer, then the handshake starts
       afresh), so it arrives at most 5 Ts + 3 Th after the release (122.5 ns
       at 80 MHz, 110 ns at 100 MHz). It reads LOCK 0, FREQ_WORD 0 and
       DROP_COUNT 0. These figures need the 3-cycle minimum pulse: after a
       shorter one an old acknowledge can still be high when the smp side
       restarts, and the first snapshot came up to 16 smp_clk edges late in
       a directed simulation.

Clearing DROP_COUNT
-------------------

DROP_COUNT counts symbols dropped at the FIFO (`Metric link`_) and saturates
at 0xFFFF. From release 1.2 software clears it with a 32-bit write of any
value to 0x028, without a reset. The write completes at once with OKAY and
raises the clear flag, and STATUS.CONFIG_BUSY reads 1 from the data phase of
the write until the set that carries the flag has been acknowledged.

The smp side clears the count on the smp_clk rising edge that follows the edge
on which it captures that set. This is the edge on which a load-frequency flag
in the same set would restart the loop. As for any set, the time from the
write to that edge is not fixed, and is about 4 smp_clk plus 2 hclk cycles.

A symbol dropped in the cycle that ends with the clearing edge is counted
after the clear, so the count becomes 1 rather than 0. No drop is lost or
counted twice across a clear.

DROP_COUNT reads the status snapshot, as FREQ_WORD does. Reads made between
the write and the clearing edge return the count from before the clear, which
may still rise. Reads keep returning snapshots from before the clear until the
first snapshot taken after it reaches hclk, and from then on they return the
drops counted since the clear. A DROP_COUNT read that starts 12 hclk cycles or
more after the data phase of the first STATUS read that returns
CONFIG_BUSY = 0 returns a count from after the clear.

The bound follows from the two handshakes, with the timing of `Status
reads`_. CONFIG_BUSY falls at least 2 hclk cycles after the capture edge,
which is one smp_clk cycle before the clearing edge. The first snapshot
after the clearing edge is taken at most 6 Th + 6 Ts after it and reaches
the status register at most 3 hclk cycles later. A fresh snapshot is
therefore in the register at most Ts + 6 Th + 6 Ts + 3 Th - 2 Th after
CONFIG_BUSY falls: 12.5 + 195 + 20 = 227.5 ns in the 80 MHz grade and
10 + 180 + 20 = 210 ns in the 100 MHz grade, both less than 12 hclk cycles
(240 ns) (2.1).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Clear written while a set is in transit
     - The clear goes in the next set, like any write made while a transfer
       is pending. CONFIG_BUSY stays 1 until that set is acknowledged.
   * - Two clears back to back
     - Both are taken with OKAY. If the second is written before the set of
       the first has started, one set carries both and the count is cleared
       once. Otherwise each set clears the count when it is captured, and
       drops between the two captures are cleared by the second.
   * - Clear while the count is saturated at 0xFFFF
     - The count goes to 0 (1 with a drop in that cycle) and counts again.
   * - Clear written while smp_rst_n is low
     - OKAY. DROP_COUNT reads 0 during the reset. The set that carries the
       clear is captured within about 20 smp_clk cycles of the release (a
       set that was in transit when the reset fell goes first), before any
       symbol can be decided, so the clear has no visible effect.
   * - Clear written in the first hclk cycle after hresetn rises
     - OKAY. The clear goes in the default set that follows the release, or in
       the set after it, and the count then clears. hresetn alone leaves the
       count unchanged.
   * - Clear written in the first smp_clk cycle after smp_rst_n rises
     - OKAY. The clear goes in a set sent ahead of the resend, or in the
       resend itself. Either is captured within about 22 smp_clk cycles of
       the release, before any symbol can be decided, so the count stays 0
       and no later drop is cleared.
   * - hresetn falls while a set with a clear is in transit
     - The clear takes effect whole or not at all. The count is never
       cleared in part.
   * - hresetn falls after a clear is written and before its set is sent
     - The clear is discarded and the count is unchanged.
   * - DROP_COUNT write with hsize other than 3'b010, or to 0x029 to 0x02B
     - ERROR, with no clear and no change to CONFIG_BUSY.

Speed grades
============

The two grades differ only in the smp_clk frequency. A slot still takes one
cycle and a symbol 20 cycles, so the sample rate, the symbol rate and every
figure that is counted in smp_clk cycles and quoted in time or in Hz scale by
1.25.

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz grade
     - 100 MHz grade
   * - smp_clk period
     - 12.5 ns
     - 10.0 ns
   * - Sample rate (8 samples a cycle)
     - 640 MS/s
     - 800 MS/s
   * - Symbol rate
     - 4 Msymbols/s
     - 5 Msymbols/s
   * - FREQ_INIT and FREQ_WORD, 1 LSB
     - 9765.625 Hz
     - 12207.03125 Hz
   * - Frequency loop, 20-cycle bound
     - 250 ns
     - 200 ns
   * - Loop bandwidth, reset gains (KP_SHIFT 4, KI_SHIFT 8)
     - 0.92 kHz
     - 1.15 kHz
   * - Loop bandwidth, KP_SHIFT 2, KI_SHIFT 3
     - 27.6 kHz
     - 34.5 kHz

The frequency word counts in units of 2^-16 cycles per sample, so one LSB is
the sample rate divided by 65,536. The word wraps modulo 2^16, and words from
0x8000 up act as negative offsets. For example, FREQ_INIT = 0xFE20 (-480)
removes a residual carrier 4.69 MHz below nominal in the 80 MHz grade, and
5.86 MHz below nominal in the 100 MHz grade.

The loop gains act once per symbol, so the loop bandwidth is a fixed fraction
of the symbol rate and grows by 1.25 in the 100 MHz grade with the same
LOOP_GAIN. The gains are powers of two, so the 80 MHz grade's bandwidth in Hz
cannot be set exactly in the 100 MHz grade.

The bandwidths in the table are calculated, not measured, for SEGMENTS = 4
and a pulse of amplitude A = 26 LSB of the 6-bit samples. A residual
frequency of d LSB turns the pulse by 2 pi d / 65536 per sample. Each 2-sample
segment sum has a magnitude of about 2 A 127 / 8, and the three cross
products give, after the 10-bit shift,

    e = Kd d,   Kd = 3 (31.75 A)^2 4 pi / (65536 * 1024) = 5.66e-4 A^2

which is 0.38 for A = 26. The frequency word then moves by
2^-KP_SHIFT e at once and by 2^-KI_SHIFT e a symbol through the integrator,
and the new word is in use from the next symbol. This loop is close to first
order, with a -3 dB bandwidth of

    B = Kd 2^-KI_SHIFT / (1 + Kd 2^-KP_SHIFT) * symbol rate / (2 pi)

which the table evaluates with Kd = 0.38. Kd follows the pulse energy, so B
does too: at A = 20 it is about 0.6 times the table's figure, and at A = 30
about 1.3 times.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - First accepted transfer after release
   * - smp_rst_n alone
     - The smp pipeline, the frequency loop and DROP_COUNT clear; symbols in
       the pipeline and records in the FIFO are lost. Samples are ignored.
       STATUS.LOCK, FREQ_WORD and DROP_COUNT read 0 from the fourth hclk
       cycle after smp_rst_n falls, while STATUS.CONFIG_BUSY follows the
       hclk side. A read in the first three cycles is undefined (`Status
       reads`_). The pulse must last at least 3 hclk cycles (2.1). Once
       released, the smp side gets the registers' current set with the
       load-frequency flag. The dec
       side keeps its frames and continues the filling frame with the next
       records.
     - The first sample_start taken is the one on the third smp_clk rising
       edge after smp_rst_n rises.
   * - dec_rst_n alone
     - met_valid falls at once; both frames and the FIFO empty, so a frame
       being sent is cut off without met_last. Records already in the FIFO
       are lost without being counted, as are records that reach the FIFO
       on the first two smp_clk rising edges after dec_rst_n falls (three
       where it falls just before an edge). Later records are dropped and
       counted while dec_rst_n is low. Records that reach the FIFO on the
       first 15 smp_clk rising edges after dec_rst_n rises (16 where it
       rises just before an edge) are dropped and counted, and later ones
       are taken. The dec side takes records from the FIFO again from the 17th dec_clk
       rising edge after dec_rst_n rises, and the next record starts a new
       frame.
     - met_ready is ignored during the reset; the first record of the next
       frame is offered once that frame is complete.
   * - hresetn alone
     - Every register returns to its reset value and the default set is sent
       with the load-frequency flag, so the loop restarts at FREQ_INIT = 0.
       The smp and dec pipelines keep running.
     - A transfer in the first hclk cycle with hresetn high is taken and
       completes normally.

While a domain is in reset, no port behind it accepts a transfer. A reset of
either smp or dec is seen by the other side of the FIFO through a
synchronizer, which first blocks its push or pop and then clears its pointers,
so the running side never sees a pointer change mid-cycle. Each side counts
edges of its own clock, so these counts also hold for a dec_clk that is slower
than 75 MHz or pauses between edges.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two configuration writes 20 ns apart while a set is in transit
     - The first set completes unchanged; the second write's values go in the
       next set. The smp copy never holds a mix of two sets beyond the
       register boundary, and ends equal to the registers.
   * - METRIC_SCALE written while the loop is locked
     - The loop state is unchanged; the new scale applies from some symbol
       within the next few symbols and to every symbol after it.
   * - FREQ_INIT written with its current value
     - The loop restarts from FREQ_INIT.
   * - FIFO full when a symbol is decided
     - The symbol is dropped whole and counted.
   * - A drop in the cycle in which a clear takes effect (1.2)
     - The drop is counted after the clear, so DROP_COUNT becomes 1.
   * - FIFO empty
     - The metric buffer writes nothing.
   * - Both frames full
     - The FIFO fills, then symbols are dropped and counted.
   * - Slot buffer port 1 read and port 0 write
     - They never address the same word: the read is of a slot written at
       least three cycles before, and the write side is 25 symbols ahead.
   * - Register read and write in back-to-back transfers
     - The read returns the written value (DROP_COUNT aside).
