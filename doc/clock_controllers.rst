=================================
Programming the clock controllers
=================================

Each fast domain takes its clock through its own controller. u_smp_ctrl
drives smp_clk_gen from smp_clk, and u_dec_ctrl drives dec_clk_gen from
dec_clk. The output (u_out_gate/X) is the OR of two gated clocks. test_clk
is gated by a latch that follows scan_en while test_clk is low and that
test_mode 0 clears at once. The fast clock passes a latch-based clock gate,
which is open throughout func and, in capture, for exactly the programmed
number of cycles. The hclk flops have no controller, and their multiplexer u_hclk_mux
gives them test_clk whenever test_mode is 1.

In func (test_mode 0) a controller passes its fast clock from the first
edge, whatever test_clk does. In shift (test_mode 1, scan_en 1) it passes
test_clk, and in capture (test_mode 1, scan_en 0) it gives 0, 1 or 2 fast
pulses and is otherwise low.

Pulse counts
============

The BURST register (0x018) holds the counts, bits [1:0] for smp and [3:2]
for dec. A count of 0, 1 or 2 gives that many pulses, and 3 gives 2. The
flops u_regs.burst[3:0] sit on the hclk tree behind a clock gate that opens
for a write of BURST or while scan_en is 1. They are set in one of two ways:

- by an AHB write in func, which holds until the chains shift and serves a
  capture entered straight from func;
- by scan load, as the first four flops of chain 7. In the layouts of runs 13
  and 15 they stand, from scan_in[7], as burst[0], burst[1], burst[3], burst[2], so
  the last four bits shifted in on scan_in[7] are burst[2], burst[3],
  burst[1] and burst[0]. The chain file of the netlist at hand gives the
  order.

A burst starts once test_mode is 1, scan_en is 0 and test_clk is low, and
the controller then counts the rising edges of its own fast clock:

.. list-table::
   :header-rows: 1

   * - Fast edge
     - Sequencer
     - Controller output
   * - 1, 2
     - the start passes the two-flop synchronizer
     - low
   * - 3, 4
     - counts, so that scan_en settles at every scan flop
     - low
   * - 5
     - opens the fast gate for a count of 1 or more
     - low
   * - 6
     - keeps the gate open for a count of 2, closes it for 1
     - first pulse
   * - 7
     - closes the gate
     - second pulse, for a count of 2
   * - 8 and later
     - stays idle while the start condition holds
     - low

Each pulse is one high phase of the fast clock. Where the start falls in the
setup window of the first synchronizer flop, every step moves one edge later.
The first pulse thus comes 5 to 6 fast periods after the start (62.5 to 75 ns
on smp_clk in the 80 MHz grade and 50 to 60 ns in the 100 MHz grade, 66.7 to
80 ns on dec_clk in both), or one period later.

Example: two smp pulses, dec idle
=================================

The counts are scan-loaded as BURST = 0x2 (smp 2, dec 0).

.. list-table::
   :header-rows: 1

   * - Step
     - test_mode
     - scan_en
     - test_clk
     - What happens
   * - 1
     - 1
     - 1
     - low
     - Enter shift, raising scan_en no later than test_mode. Both outputs are
       low and both sequencers are held clear.
   * - 2
     - 1
     - 1
     - 20 MHz
     - Shift. Each rising edge of test_clk reaches smp_clk_gen, dec_clk_gen
       and the hclk flops. The last four bits on scan_in[7] are 0, 0, 1, 0.
   * - 3
     - 1
     - 1
     - low
     - Stop test_clk low after its last pulse. smp_clk and dec_clk keep
       running.
   * - 4
     - 1
     - 0
     - low
     - Drop scan_en. Both test latches close at once and both sequencers
       start.
   * - 5
     - 1
     - 0
     - low
     - smp_clk_gen gives two pulses on the 6th and 7th smp_clk rising edges
       after the fall, one smp_clk period apart (12.5 ns, or 10 ns in the
       100 MHz grade) and each as wide as smp_clk's high
       phase. The first launches from the shifted state and the second
       captures at full rate. dec_clk_gen stays low.
   * - 6
     - 1
     - 0
     - one pulse
     - If the pattern needs it, one test_clk pulse after the burst captures
       the hclk flops. It reaches no fast domain, because scan_en is low.
   * - 7
     - 1
     - 1
     - low
     - At least 9 smp_clk periods after the fall, raise scan_en and shift
       out. The sequencers clear, both outputs follow test_clk again, and
       BURST shifts out as loaded unless step 6 wrote it.

The controller outputs are internal, so the tester sees the burst only in
the response it shifts out. In simulation smp_clk_gen shows the two pulses
and dec_clk_gen stays low from the fall of scan_en until it rises.

For two dec pulses with smp idle (0x8) the last four bits are 0, 1, 0, 0,
and dec_clk_gen gives the pulses 13.333 ns apart. For two pulses in each
domain (0xA) they are 0, 1, 1, 0, and scan_en stays low for at least 9
dec_clk periods. Each controller counts its own edges, so the two bursts are
not aligned with each other.

A capture can also be entered from func with a register value. Write BURST
(0x0000000A for two pulses in each domain) over AHB, then raise test_mode
with scan_en and test_clk low. The last functional pulse ends whole, the
bursts follow on the 6th and 7th edges after the rise, and lowering
test_mode returns both domains to func.

Rules
=====

- Change test_mode only with test_clk low, because test_mode 0 clears the
  test latch at once and would cut a test_clk pulse short. The fast gate
  changes only in the fast clock's low phase, so the fast clocks may run.
- u_hclk_mux is a plain multiplexer, so a change of test_mode while hclk is
  high gives the hclk flops a shortened pulse or an extra edge. Stop hclk low
  before changing test_mode.
- Keep scan_en low for at least 9 fast periods. The last pulse comes on the
  8th edge at the latest and reaches its farthest sink within the tree's
  insertion delay, which is under 3.5 ns (:doc:`Integration notes
  <integration>`, section Clock insertion).
- Give the hclk capture pulse after the bursts. Where the pattern has loaded
  the BURST write select (u_regs.write_select[6]) with 1, that test_clk edge
  writes hwdata[3:0] into BURST, and during a burst it would change the count.
- Hold hresetn high, because it clears BURST. In test mode smp_rst_n and
  dec_rst_n reach their flops directly.

The controllers' own flops are not scanned, because they make the test
clocks. ``make check-clock-ctrl`` runs the scan netlist through shift,
capture and shift for each domain and each count from 0 to 3, with the other
domain at 0. It checks the pulse count at both outputs, that each pulse is a
fast clock high phase, that the first comes on the 6th or 7th edge after the
fall and the second one period later, and that BURST shifts out unchanged.
It also starts func from random cell states with test_clk held low or high.
The bench run ``test=capture_burst`` enters capture from func with BURST at
0xE, 0x1 and 0x4, and checks that each smp pulse takes the held sample slot
once and each dec pulse moves one record. Neither gives a test_clk pulse in
capture.
