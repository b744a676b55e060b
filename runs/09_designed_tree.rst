==============================================
09 Insertion delay: a designed tree, dropped
==============================================

A fourth attempt at the specification's insertion delay (3.5 ns on smp_clk
and dec_clk through the controllers, slow corner), made on the placement of
commit 4290fa3. The tree builder was replaced by a script that built each
domain's tree by hand: a clkbuf_16 at the controller output, a trunk of
clkbuf_16 stages every 900 to 1,000 um to a hub at the centroid of the
domain's loads, region buffers below the hub, and leaf buffers of at most 24
sinks within 250 um. Each clock gate stood in for a leaf buffer and got its
own leaves. Two ways of grouping the hub's loads were tried: median regions
of eight within 500 um, and a split into quarters until a buffer's share was
small. The script was not kept.

.. list-table:: Clock tree stage, slow corner, estimated wires (ns)
   :header-rows: 1

   * - Figure
     - Tree builder
     - Designed, regions
     - Designed, quarters
   * - smp registers
     - 3.70 to 3.87
     - 2.92 to 4.49
     - 2.81 to 4.85
   * - dec registers
     - 4.90 to 5.20
     - 3.93 to 5.89
     - 4.00 to 7.22
   * - hclk registers
     - 2.36 to 2.44
     - 1.96 to 2.55
     - 1.74 to 2.32

Without the tree builder's buffer on the clock port, the controller output
came at 0.73 ns instead of 0.93 ns. Everything else was worse. A
sdlclkp_4 gate that drives several leaf buffers spread over 400 to 950 um
took 1.0 to 1.45 ns with a slew of up to 1.45 ns, and the layout's
repair then buffered the gate outputs as ordinary nets. The dec trunk over
2,361 um reached its hub at 2.11 ns. Counting stages, the smp registers need
0.73 ns plus about six stages of 0.43 ns (trunk, hub, one region level, gate,
gate buffer, leaf), 3.3 ns at the estimate and about 3.6 ns routed, before
the SRAM read order adds its chains. dec needs two more trunk stages. The
target stays open with the figures of records 06 to 08.

The same session tried the global routing overflow of 235 tracks, which sits
at the mouth of the channel between the second and third slot buffer macros,
where the FIFO entries meet the routes to the metric buffer. Widening the
FIFO's band from 0.50 to 0.64 of the core width to 0.50 to 0.70 raised the
overflow to 843 tracks on 386 edges, and was dropped. The detailed router
still clears the original 235 tracks with no violation.
