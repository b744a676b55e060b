=================
Integration notes
=================

``ppmr_rx`` is a hard block for the modem spine, which abuts its north edge.
It has three asynchronous functional clocks (smp_clk, dec_clk and hclk), a
test clock, a reset for each functional domain and full scan in eight chains.
The smp and dec clocks pass through the block's own clock controllers, which
give the at-speed capture bursts, and the insertion figures below count from
the clock pins through them.

Hand-off views
==============

``make handoff`` writes the views of the final database, the routed layout
after the ECO stage, into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - Layout
     - ``ppmr_rx.gds``
     - the final DEF, streamed with the kit's cell and SRAM layouts and the
       metal fill on its own layers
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
     - ``ppmr_rx_ss_100C_1v60.lib``, ``ppmr_rx_ff_n40C_1v95.lib``
     - the functional constraints and the corner's own extraction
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

.. Constraint file list of the hand-off. It follows HANDOFF_SDCS in
   flow/handoff.mk and changes with it.

The hand-off copies these files into ``constraints/``:

- ``ppmr_rx_func.sdc``, ``ppmr_rx_shift.sdc`` and ``ppmr_rx_capture.sdc``,
  one for each mode;
- ``ppmr_rx_common.sdc``, which each mode file sources;
- ``pin_order.txt``.

The common file sources the sign-off command's SDC helper for the port
budgets, so these files need that helper beside them.

Clock insertion
===============

The figures below are the late arrival of the rising edge at every clock
sink, measured from the block's clock pin with the constraints' 5% OCV
derate and the flow's own extraction, as ``make check-clocks`` reports them.
They come from the layout of run 08, the final sign-off run (commit 459e58e),
built again by ``make`` at commit 9176e4e with the same RTL and flow and the
same figures. func and capture give identical figures for the smp and dec
trees, because the burst pulses take the functional clock path.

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
     - 3.866
     - 3.947
     - 4.104
     - 4.913 to 5.632
   * - dec_clk
     - dec tree, 559 registers, 8 SRAM pins
     - func, capture
     - 5.077
     - 5.192
     - 5.360
     - 6.048 to 6.732
   * - hclk
     - 157 registers
     - func
     - 2.358
     - 2.417
     - 2.452
     -
   * - test_clk
     - hclk registers
     - capture, shift
     - 5.079
     - 5.138
     - 5.173
     -
   * - test_clk
     - smp tree
     - shift
     - 9.546
     - 9.626
     - 9.783
     - latest 11.311
   * - test_clk
     - dec tree
     - shift
     - 10.760
     - 10.876
     - 11.044
     - latest 12.415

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
     - smp tree
     - func, capture
     - 1.350
     - 1.389
     - 1.427
     - 1.742 to 2.018
   * - dec_clk
     - dec tree
     - func, capture
     - 1.785
     - 1.811
     - 1.857
     - 2.145 to 2.407
   * - hclk
     - hclk registers
     - func
     - 0.804
     - 0.830
     - 0.842
     -
   * - test_clk
     - hclk registers
     - capture, shift
     - 1.753
     - 1.779
     - 1.792
     -
   * - test_clk
     - smp tree
     - shift
     - 3.345
     - 3.384
     - 3.421
     - latest 4.013
   * - test_clk
     - dec tree
     - shift
     - 3.781
     - 3.807
     - 3.853
     - latest 4.403

Each SRAM's clk1 is placed on purpose behind the registers that capture its
read data, so the macro pins are the latest sinks of both fast trees. The
report gives the mean over every clock pin of a tree, SRAM pins included, and
not over the registers alone. With 6 SRAM pins among 2,229 (smp) and 8 among
567 (dec), the register mean lies at most 0.03 ns below the figure shown. The
report itemizes each SRAM's clk1 in func and capture, and in shift only the
latest pin, which is an SRAM clk1. The write clocks (clk0) are not itemized.

The specification asks for at most 3.5 ns of insertion on smp_clk and dec_clk,
through the controllers, and 3.0 ns on hclk. At the slow corner smp_clk
reaches 5.632 ns and dec_clk 6.732 ns at the SRAM clk1 pins, and their
registers alone reach 4.104 and 5.360 ns, so both trees miss the target. hclk
meets it at 2.452 ns. Every figure at the fast corner is within the targets.
The parent must balance its own launch and capture registers against these
figures. The miss is listed in signoff/pending after four attempts, which
runs 04, 06 and 09 record.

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

The lengths are those of the layout of run 08, and the chain file of the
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
and are released inside through two-flop synchronizers. hresetn must be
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
       STATUS, FREQ_WORD and DROP_COUNT read 0, and the configuration set is
       sent again with the load-frequency flag after the release.
     - sample bus, from the third smp_clk rising edge after the release
   * - dec_rst_n
     - both metric frames and the FIFO, met_valid at once
     - smp loses the records already in the FIFO and those of its first
       three cycles, then drops and counts records until about 15 smp_clk
       cycles after the release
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

Run 08's sign-off gave 113.4 mW at the functional workload and a static drop
of 0.048% inside the block, with both rails checked and every met5 strap fed.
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

- Clock insertion on smp_clk and dec_clk misses the specification's 3.5 ns
  at the slow corner (Clock insertion above). This is the only item in
  signoff/pending.
- The SRAM timing, power and IR figures rest on the kit's typical-only SRAM
  view, so they are estimates.
- Run 08's sign-off did not check metal density, and its LVS treats the SRAMs
  as black boxes.
- The constraint files depend on the sign-off command's SDC helper (Constraint
  files above).
