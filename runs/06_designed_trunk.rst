==========================================
06 Insertion delay: a designed trunk tried
==========================================

The third attempt at the specification's insertion delay (3.5 ns on smp_clk
and dec_clk through the controllers, at the slow corner). Records 04 and this
one hold the other two: fences for the domains (dropped for overflow and
timing) and band regions with a shorter read-order chain (kept).

A trunk of clkbuf_16 buffers was placed by script along the north band from
each controller (smp: four points from x = 250 to 1,650 um; dec: three points
to x = 2,450 um and a branch down the channel between the macros), with a
clkbuf_16 tap at each, and the tree builder was run only on the tap nets and
the 35 gated nets. At the clock tree stage, slow corner, estimated wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Designed trunk
   * - smp registers (ns)
     - 3.51 to 3.93
     - 2.99 to 7.77
   * - dec registers (ns)
     - 4.66 to 4.95
     - 3.66 to 7.41
   * - taps (ns)
     - 
     - smp 1.41 to 2.50, dec 1.91 to 2.98

Each trunk stage cost 0.35 to 0.65 ns. Below the taps the builder made trees
3 to 5 levels deep even for 12 to 29 sinks, reached the clock gates late (the
slot buffer's capture gate at 4.72 ns) and did not balance gated branches
against the taps. The trunk was dropped. Other settings tried on the stock
tree (no tree balancing, a skew bound, longer buffer distance, larger sink
clusters, the SRAM clk0 pins on a branch of their own) left the tree as it
was or made dec worse.

What was kept (commit b5a3504) starts each SRAM read-order chain at the
driver of the net it shares with the capture registers, which took the load
of 300 um chain wires off that net:

.. list-table:: Routed, slow corner (ns)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - smp insertion max (min)
     - 5.065 (3.518)
     - 4.574 (3.563)
   * - dec insertion max (min)
     - 6.206 (4.913)
     - 5.681 (4.898)
   * - smp, dec register skew
     - 0.876, 0.801
     - 0.250, 0.190
   * - order margins, slow / fast
     - +0.13 / +0.06
     - +0.32 / +0.065
   * - global route overflow (tracks)
     - 450
     - 235

Why insertion stays over: the path to the controller output takes 0.93 to
1.0 ns (0.7 budgeted); each tree stage costs 0.35 to 0.6 ns at the slow
corner; the dec tree needs three stages to reach x = 2,440 um, then the
metric buffer's capture gate and three levels to its 101 registers, which
spread over 950 um, and every other branch is padded to that path. At about
0.4 ns a stage, dec cannot reach its registers in under about 3.5 ns at this
placement even with an ideal tree, before the read-order chains. The target
stays open with these figures.
