=================
Integration notes
=================

``ppmr_rx`` is a hard block for the modem spine, which abuts its north edge.
This note lists what the chip integration gets and what it must provide.

Hand-off views
==============

``make handoff`` writes the views of the final layout into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``ppmr_rx.gds``
   * - Abstract
     - ``ppmr_rx.lef``
   * - Timing, slow and fast corners
     - ``ppmr_rx_ss_100C_1v60.lib``, ``ppmr_rx_ff_n40C_1v95.lib``
   * - Scan-inserted netlist and chains
     - ``ppmr_rx.v``, ``ppmr_rx_scan_chains.txt``
   * - Parasitics, slow and fast corners
     - ``ppmr_rx_ss_100C_1v60.spef``, ``ppmr_rx_ff_n40C_1v95.spef``
   * - Constraints and pin order
     - ``constraints/``: the three mode SDCs, their common file and
       ``pin_order.txt``

The SRAM timing inside the block rests on the kit's typical-only view with a
10% derate, so the block's timing views are estimates on those paths. The
timing views are written from the functional SDC and leave out the crossing
bounds, so they are tighter than the block. The SDCs source the sign-off
command's ``sdc.tcl`` for the port budgets.

Pins
====

The pin order follows the spine's port list (``constraints/pin_order.txt``):
along the north edge from west to east the sample bus, the AHB-Lite port and
the metric link, each in bit order; along the west edge from north to south
the clocks, resets and scan pins. Signals are on met1 to met4. The supplies
VPWR and VGND are the met5 horizontal straps, which the parent connects from
above; the block has no ring.

Clocks and budgets
==================

The port budgets count from the mean clock arrival at the block's port
registers, as for a block whose clock the parent balances:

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
   * - scan and test ports, and every port in shift
     - test_clk
     - 20 ns
     - 20 ns

In capture the sample bus and the metric link keep their functional budgets,
because the burst clocks are the functional clocks. The parent must balance
its own launch and capture registers against the block's insertion delay,
which is given per clock in the run records and by ``make check-clocks``.

The three clock domains are asynchronous. smp_rst_n and dec_rst_n are
asynchronous inputs, released inside through synchronizers. hresetn must be
released synchronously with hclk, as AHB requires; the block uses it directly.

Power
=====

At the functional workload the block draws about 114 mW at the typical
corner, of which the seven SRAMs take 93 mW at the specification's 9 mW each
plus their leakage. The static drop inside the block, fed over all of its
met5 straps, is below 0.1% of the supply. The block's share of the 3% drop
budget therefore leaves nearly all of it to the parent's grid and bumps.

Test
====

Full scan in eight chains: six in the smp domain, one in dec and one in hclk,
none over 1,200 flops. The chain order is in ``scan_chains.txt``. scan_out is
gated by scan_en, so it is low outside shift. The programming of the at-speed
capture bursts is in :doc:`clock_controllers`.
