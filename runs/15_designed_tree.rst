===================================================
15 Insertion delay: clock trees built to one depth
===================================================

The sixth attempt at the specification's insertion delay (3.5 ns on smp_clk
and dec_clk through the controllers, 3.0 ns on hclk, slow corner), and the
first that meets it. The tree builder is gone from the flow: ``flow/cts.tcl``
builds every tree itself, to the same number of stages from the controller
output to every sink, and pads nothing. On the layout of commit fb24904 the
clock check passes in every mode at both corners: smp_clk 3.290 ns, dec_clk
3.483 ns, hclk 2.094 ns.

Measured stages of the release tree
===================================

``make clock-stages`` (``flow/report_clock_stages.tcl``) read the routed
release database (runs/14) with sign-off's SPEF and lists every stage with
its delay, slews, loads, routed length by layer and net capacitance. At
ss_100C_1v60:

.. list-table:: Stage delay against the driven net, release tree (ns)
   :header-rows: 1

   * - Driver
     - Stages
     - Against length
     - Against capacitance
   * - clkbuf_16
     - 214
     - 0.267 + 0.204 per mm (rms 0.030)
     - 0.234 + 1.39 per pF (rms 0.027)
   * - clkbuf_8
     - 101
     - 0.308 + 0.321 per mm
     - 0.263 + 2.04 per pF
   * - clkbuf_4
     - 96
     - 0.249 + 1.23 per mm
     - 0.231 + 5.09 per pF
   * - sdlclkp_4 (gate copy)
     - 181
     - 0.365 + 0.825 per mm
     - 0.331 + 4.52 per pF

Nine clkbuf_16 nets run mostly on met3 (263 to 1,021 um). Their own fit,
0.253 ns + 0.147 ns per mm, reaches 0.45 ns at 1,341 um, past the longest of
them. Only three run mostly on met4, too few for a figure, so the reach on
met4 was not measured: the router keeps most trunk length on met3.

The controller output came at 0.690 ns on smp and 0.821 ns on dec, whose
or2_4 drove a 275 um wire to the root buffer. The latest smp register was 9
cells below the pin (3.815 ns, late arrival without derate) and the latest
smp SRAM pin 12; on dec 11 and 11, two of them delay cells (5.498 ns). The
tree builder had padded the controllers' own sequencer flops with 16 and 21
clkbuf_4, to 3.91 and 5.01 ns in the clock check.

Stage count
===========

At the slow corner a clkbuf_16 costs 0.45 to 0.6 ns where it drives 0.6 to
2 mm, and a gate copy of up to eight registers 0.45 to 0.55 ns. The new trees
have four buffer stages below the controller output (measured on the new
layout with sign-off's SPEF, late arrival without derate):

  smp: controller 0.83 + root 0.54 (1,216 um) + hub 0.51 + region 0.38 +
  gate copy 0.45 = 2.79 ns to the latest register

  dec: controller 0.66 + root 0.63 (2,000 um) + trunk 0.60 + region 0.51 +
  gate copy 0.54 = 3.03 ns to the latest register

dec needs the trunk stage for its 2.5 mm from the west controller, and has
no hub level: its 22 regions stand at the hub and the trunk's last stage,
three clkbuf_16 side by side, drives them. The read order then adds 0.2 ns on
three of the four metric buffer macros, which decides dec: by estimate it
reached 3.46 ns with its macro pins, over the 3.3 ns that should have held
routing back. It was routed all the same, because its registers stood at
3.19 ns and no structure of this depth came lower, and it reached 3.483 ns.

What the script builds
======================

- Leaves: each clock gate copied once for every cluster of at most eight of
  its registers within 150 um (four for an SRAM's capture registers), a
  clkbuf_8 for every twelve ungated registers, a clkbuf_4 outside the halo
  at each SRAM clk0.
- Regions: a clkbuf_16 for every eight leaves within 500 um. Each SRAM's
  clk1 has a clkbuf_16 wire driver at its capture gates, on the same region
  buffer, so the read order is settled below that buffer.
- Hubs: with more than 24 regions (smp), hub buffers at the centroid of the
  regions, two regions each; with fewer (dec, hclk) the regions themselves
  stand there.
- Trunk: a root buffer at the controller output and a repeater where the
  way to the hub is over 1,400 um; its last stage is split into clkbuf_16s
  of at most eight loads each.
- Balance: buffers whose registers all come more than 0.15 ns before the
  domain's latest are sized down, leaves and gate copies only while their
  edge stays sharp.
- Read order: the clk1 wire gets a slower driver, a clkbuf_16 beside the
  driver, or more stages at the pin, until it is 11% plus 0.08 ns slower than
  the capture branch, late against late at the slow corner and early against
  early at the fast one.
- Ports: each clock port drives a clkbuf_8 of its own, which clocks the
  controller's sequencer flops (0.43 ns); the fast gates take the pin.

The first estimates came with about 1.0 ns of skew, since leaves with one
register and gate copies with 24 differ by 0.3 ns and hub loads varied.
Sizing down the early branches brought it to 0.3 to 0.5 ns.

Versions routed
===============

Six versions were routed with ``make all`` and judged by ``make
check-clocks`` and sign-off's slack, clocks, electrical and parasitics
checks.

.. list-table:: Routed versions (ns, slow corner unless named)
   :header-rows: 1

   * - Version
     - smp, dec insertion
     - dec skew
     - Read order, fast
     - What failed
   * - order met before balancing
     - 3.218, 4.493
     - 0.695
     - -0.004
     - balancing slowed the capture gates afterwards; sign-off lost the
       parasitics of 207 new nets named like their cells
   * - balance first, margin 0.08
     - 3.514, 4.614
     - 0.724
     - +0.075
     - sign-off clocks: register clock pins 286 ps at tt, over 150 ps,
       behind leaves sized to clkbuf_1 and sdlclkp_1
   * - regions at the hub, leaves held sharp
     - 3.311, 3.904
     - 0.414
     - +0.075
     - clock pins 263 ps at tt: clkbuf_4 leaves over nine registers and gate
       copies over ten; scan_out[0] without a port buffer
   * - gate copies of 8, clkbuf_8 leaves of 12
     - 3.562, 3.758
     - 0.410
     - +0.089
     - insertion; scan_out[0] without a port buffer
   * - trunk stage split at the hub, capture copies of 4, port buffers
     - 3.209, 3.642
     - 0.281
     - +0.068
     - dec insertion, on the SRAM clk1 pins behind their order stage
   * - order stage beside the wire driver, trunk fanout 8 (kept)
     - 3.290, 3.483
     - 0.396
     - +0.058
     - nothing

The scan outputs had passed sign-off's port buffer rule only through hold
buffers that hold repair happened to put there. Placement now gives every
output port that ``buffer_ports`` passes over a buf_4 of its own.

Before and after
================

The kept version's full ``make signoff THREADS=8``, on the branch that built
it, passed every sign-off check but the record check, whose figures changed
with the design (wire length +2.5%, excepted endpoints +1.9%), and every own
check: scan flush, controller simulation, X-propagation, clock check, shift
path check and the hand-off views with their faults. ``make all`` at commit
fb24904 builds the same final DEF, byte for byte.

.. list-table:: Release 1.0 (runs/14) against the designed trees (ns)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Designed trees
   * - smp insertion, registers, slow
     - 4.271, 3.567 to 3.998
     - 3.290, 2.661 to 2.940
   * - dec insertion, registers, slow
     - 5.775, 4.764 to 5.062
     - 3.483, 2.903 to 3.299
   * - hclk insertion, slow
     - 2.493
     - 2.094
   * - smp, dec insertion, fast
     - 1.499, 2.039
     - 1.160, 1.225
   * - skew smp, dec, hclk, slow
     - 0.430, 0.298, 0.160
     - 0.279, 0.396, 0.174
   * - skew smp, dec, hclk, fast
     - 0.144, 0.115, 0.051
     - 0.106, 0.131, 0.043
   * - read-order margin, slow
     - +0.357 to +0.557
     - +0.062 to +0.355
   * - read-order margin, fast
     - +0.144 to +0.227
     - +0.058 to +0.148
   * - sequencer flops, slow
     - 3.91, 5.01
     - 0.43, 0.44
   * - setup func, ss / ff
     - +1.190 / +4.604
     - +1.239 / +4.839
   * - setup and recovery, capture, ss
     - +1.165 (dec_rst_n recovery)
     - +1.239
   * - setup and recovery, shift, ss / ff
     - +8.665 / +15.992
     - +11.220 / +16.773
   * - hold func and capture, ss / ff
     - +0.428 / +0.106
     - +0.441 / +0.102
   * - hold shift, ss / ff
     - +0.428 / +0.109
     - +0.388 / +0.102
   * - global routing, final congestion
     - no overflow
     - no overflow
   * - placed cells, power (tt workload)
     - 20,268, 114.8 mW
     - 19,817, 116.9 mW

The read-order margins and dec skew are smaller than at release, and the
fast-corner hold lost 4 ps; each stays within its limit.

.. image:: ../doc/images/ppmr_rx_clock_nets.png

Clock nets of the designed trees (smp cyan, dec red, hclk purple), drawn by
``make clock-picture`` from the final DEF. The smp hub sits in the middle of
the band, the dec hub over the upper metric buffer macro.

.. image:: ../doc/images/ppmr_rx_clock_nets_release.png

The tree of release 1.0, drawn the same way from the final DEF of runs/14.

Review
======

A first reading of the script against the requirements by a reader who had
no part in it found three major and seven minor faults in its first version
(CT-1 to CT-10 in doc/design_review.rst). A second reading of the kept
version, by another reader, found two major and four minor faults more
(CT-11 to CT-16). Those left open are listed under Not met below.

Not met, not measured
=====================

- dec's insertion is 17 ps under the limit, with the estimate over the
  routing condition of 3.3 ns.
- The SRAM clk1 pins see 173 to 279 ps at the typical corner, behind wire
  drivers of 1 mm or more. Sign-off's 150 ps rule counts only register pins;
  release 1.0 had a clkbuf_4 at each.
- dec's root buffer drives 2,000 um, past the 1,400 um that the script calls
  its reach (slew 0.55 ns), and one dec region buffer drives 2,527 um to the
  clk0 leaf of metric buffer macro 0 (0.66 ns at the leaf by sign-off's SPEF,
  0.74 ns by the flow's own extraction, against the SDC's 0.75 ns).
- Every tree cell is dont-touch, so no later stage can repair it.
- The error on an unmet read order was forced once, with a 5 ns margin, and
  stopped the tree stage.
- The reach of a clkbuf_16 on met4 was not measured (three nets only).
