===================================
Programming the clock controllers
===================================

Each fast domain has its own controller: u_smp_ctrl drives smp_clk_gen from
smp_clk, and u_dec_ctrl drives dec_clk_gen from dec_clk. A controller's
output (u_smp_ctrl.u_out_gate/X, u_dec_ctrl.u_out_gate/X) is the OR of two
gated clocks, a latch gate on test_clk and a latch gate on the fast clock, so
it never passes both. The hclk domain has no controller. Its test
multiplexer (u_hclk_mux) selects test_clk whenever test_mode is 1.

Modes
=====

.. list-table::
   :header-rows: 1

   * - test_mode
     - scan_en
     - Mode
     - smp_clk_gen and dec_clk_gen
     - hclk flops
   * - 0
     - 0
     - func
     - smp_clk and dec_clk, from the first fast edge, whatever test_clk does
     - hclk
   * - 1
     - 1
     - shift
     - test_clk
     - test_clk
   * - 1
     - 0
     - capture
     - 0, 1 or 2 fast pulses, then low
     - test_clk

test_mode 0 clears the test_clk latch of both controllers asynchronously, so
the functional clocks start without any test_clk edge and from any power-up
state. test_clk may be static in the application.

Pulse counts
============

The BURST register (address 0x018) holds two bits for each controller:

.. list-table::
   :header-rows: 1

   * - Bits
     - Controller
     - Pulses in capture
   * - [1:0]
     - u_smp_ctrl
     - 0, 1, 2 (3 gives 2)
   * - [3:2]
     - u_dec_ctrl
     - 0, 1, 2 (3 gives 2)

The four flops (u_regs.burst[3:0]) are clocked on the hclk tree through a
clock gate that opens for a write of BURST or while scan_en is 1. They can be
set in two ways:

- by an AHB write in func before the tester takes over, or
- by scan load: they are the first four flops of the hclk chain
  (scan_in[7] to scan_out[7]). Their order within those four follows the
  placement and is given in the chain definition file that comes with the
  netlist.

In capture their clock gate is shut (no AHB write, scan_en 0), so the count
holds through the burst.

Capture sequence
================

For one at-speed capture of a fast domain:

1. Shift with test_mode 1 and scan_en 1, test_clk running, loading the chains
   and the BURST flops. Program 0 for every domain that must stay idle.
2. Hold test_clk low and drop scan_en. Keep the fast clocks running.
3. The controller synchronizes the fall of scan_en into its fast domain
   (two flops), waits until its test_clk side is closed, and releases the
   programmed pulses on the 6th and 7th fast rising edges after scan_en fell
   (7th and 8th where the first synchronizer stage just misses the fall).
   Consecutive pulses are one fast period apart, so the second pulse captures
   at full rate what the first launched.
4. Keep scan_en low for at least 8 fast cycles, then raise it and shift out.

hclk flops capture on test_clk, one pulse given by the tester while scan_en
is low.

Rules for the tester:

- change test_mode only while both clocks of a controller are idle; the
  controller has no interlock against a mode change while the fast clock and
  test_clk both run;
- the domain resets (smp_rst_n, dec_rst_n) reach the flops directly in test
  mode, since test_mode bypasses the reset synchronizers; hold them high
  during capture unless the pattern tests them.

The controllers' own flops are not scanned, because they make the test
clocks. The netlist check ``make check-clock-ctrl`` loads BURST through the
hclk chain, runs shift, capture and shift for each domain and each count, and
counts the pulses at each controller output.
