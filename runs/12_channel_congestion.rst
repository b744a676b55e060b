==================================================
12 Channel mouth congestion: band regions reshaped
==================================================

Global routing of the layout of commit 9176e4e ended with 262 tracks of
overflow on 132 gcell edges (235 tracks on 109 edges one round before the
router stopped). Almost all of it was vertical, on met2, at the north mouth of
the channel between the second and third slot buffer macros (x 1,500 to 1,570
um, y 950 to 1,000 um). The detailed router cleared it with no violation. All
runs below used the flow at 4 threads and were judged at global routing
(6_groute), in the flow's own route and in ``make congestion
CHECKPOINT=6_groute``.

Cause
=====

The decision bank and FIFO entry regions covered the whole height of the band
(30% to 48% and 50% to 64% of the core width). The placer keeps every cell
that is not a member of a group out of its region, and after flat synthesis
only the registers carry their unit's name. The gates of both units (the
bank's read multiplexers, the metric scaling, the FIFO read multiplexer and
its output register) therefore had nowhere to go but the 61 um gap between
the two regions, which lies right over the channel mouth. That gap held 1,613
cells on 46% of its area, while each region was 5% full. Legalization and
repair then pushed cells from this crowd into the channel, under its soft
blockage. The channel held 9 cells after global placement, 76 after
legalization and 125 at global routing.

In mid channel the vertical demand was about 110 tracks (metric buffer writes
and reads, slot buffer writes and addresses) against about 143. At the mouth
the cells in and over the channel raised it to 215. The report's worst gcells
(reformatted):

.. list-table:: Commit 9176e4e, global routing, worst gcells at the mouth
   :header-rows: 1

   * - Gcell (um)
     - Direction
     - Capacity
     - Usage
   * - x 1,511.1, y 979.8
     - vertical
     - 18
     - 23
   * - x 1,559.4, y 972.9
     - vertical
     - 19
     - 23
   * - x 1,504.2, y 979.8
     - vertical
     - 8
     - 12

Fix
===

Commit 5dddc42 cuts the rows out of each channel over the macros' height and
their halos, so that nothing can be legalized into a channel. That took the
overflow to 124 tracks, now inside the gap between the regions.

Commit 24dfe72 reshapes the band regions:

- The regions cover only the north half of the band. The logic that joins
  the units to the slot energy and to the channels then has the south half,
  instead of a 61 um gap between two fences.
- Each group also takes the gates whose loads all lie in the group (926 for
  the decision bank, 332 for the FIFO, 142 for the AHB registers). Without
  them the bank's registers and their read logic met along the region's
  south edge, and overflowed there.
- The FIFO group holds the whole FIFO, read side included. Its read
  multiplexer and output register then sit with the entries, and the metric
  buffer writes split over the channels on both sides of the third slot
  buffer macro. With the entries alone in the group, the slot buffer channel
  carried all of them and overflowed at its south end.
- The AHB registers are held near the hclk root (26% to 30% of the core
  width), where they sat before. Once the band opened, they moved under their
  pins in the middle, and the hclk tree reached 3.14 ns against its 3.0 ns
  target.

Global routing now ends with no overflow on any layer, in the flow's route,
in each hold round's route and in the congestion check. The last hold
round's report lists one full gcell and none over (14 tracks of 14, at the
south end of the channel east of the third slot buffer macro).

.. list-table:: Global routing at 6_groute, flow's route, by layer
   :header-rows: 1

   * - Layer
     - Usage before
     - Overflow before
     - Usage after
     - Overflow after
   * - met1
     - 11.05%
     - 23
     - 11.11%
     - 0
   * - met2
     - 13.72%
     - 191
     - 16.58%
     - 0
   * - met3
     - 14.59%
     - 6
     - 13.08%
     - 0
   * - met4
     - 6.35%
     - 42
     - 7.63%
     - 0

Before, the router had also used positions between the upper layers' tracks,
so its met3 and met4 capacity was counted higher than after.

.. list-table:: Commit 9176e4e against 24dfe72, flow at 4 threads
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - overflow, flow's global route (tracks on edges)
     - 262 on 132
     - 0
   * - overflow, hold rounds' global routes (func, capture, shift)
     - 146, 134, 162
     - 0, 0, 0
   * - overflow, ``make congestion CHECKPOINT=6_groute``
     - 137 on 83
     - 0
   * - cells in the slot buffer channel at 6_groute
     - 125
     - 0
   * - worst setup at 6_groute, func and capture (ns, flow)
     - +1.13, +1.11
     - +1.07, +1.07
   * - worst hold at 6_groute (ns, flow)
     - +0.10
     - +0.11
   * - detailed routing, ECO checks
     - 0 violations, 0 antenna nets
     - 0 violations, 0 antenna nets
   * - worst setup, sign-off (ns)
     - +0.480 (capture, dec_rst_n to the link's output register)
     - +1.106 (func and capture, a derotator lane)
   * - worst hold, sign-off (ns)
     - +0.109 (fast corner)
     - +0.103 (capture, fast corner)
   * - ``make check-plan``
     - passed, utilization 0.470
     - passed, utilization 0.470
   * - smp insertion max (min), slow corner (ns)
     - 5.632 (3.745)
     - 6.093 (4.436)
   * - dec insertion max (min), slow corner (ns)
     - 6.732 (5.077)
     - 6.760 (5.216)
   * - hclk insertion max, slow corner (ns)
     - 2.452
     - 2.782
   * - skew smp, dec, hclk, slow corner (ns)
     - 0.237, 0.284, 0.094
     - 0.309, 0.253, 0.229
   * - least SRAM read-capture order margin (ns)
     - +0.231
     - +0.219

What was tried
==============

Overflow is the flow's and the check's at 6_groute, in tracks, and setup the
worst of func and capture in the flow at 6_groute.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup (ns)
     - Seen in the map
   * - A
     - rows cut from the channels (kept)
     - 124, 141
     - +0.09
     - crowd between the regions, over the mouth
   * - A1
     - A with the FIFO region at 54% to 68%
     - 208, 327
     - -0.74
     - slot energy and tracker logic filled the wider gap (4,703 cells)
   * - A2
     - A without band regions
     - 1, 2
     - +1.19
     - decision bank and FIFO drift into the row gap and the core's south strip, as the plan warned
   * - B
     - A with the regions over the north half
     - 100, 117
     - +0.99
     - mouth clear, the channel's south end carries 137 tracks against about 120
   * - B1
     - B with 80 um channels
     - 7, 4
     - +1.16
     - bank registers along the region's south edge
   * - B2
     - B1 with own gates
     - 0, 0
     - +0.99
     - FIFO read multiplexer along the FIFO region's edge
   * - C
     - B with own gates and the whole FIFO
     - 0, 0
     - +1.12
     - metric buffer writes over two channels, so 60 um channels serve
   * - C1
     - C without the row cut
     - 110, 111
     - -0.17
     - cells back in the channel
   * - C2
     - C without own gates
     - 14, 14
     - +0.95
     - bank registers along the region's edge
   * - C3
     - C with the FIFO entries alone
     - 245, 793
     - +1.05
     - the slot buffer channel's south end
   * - C4
     - C with full-height regions
     - 1,954, 2,717
     - -1.55
     - tracker logic pulled into the gap and down the channel
   * - D
     - C with the AHB registers held west (kept)
     - 0, 0
     - +1.07
     -
   * - D1
     - D with the regions over the north 80%
     - 55, 55
     - +0.67
     - the channel's south end again, smp insertion 5.74 ns

A placement density of 0.55 in place of 0.60 was tried on B1 and changed the
overflow by two tracks, so it was not kept. The plan's 60 um channels stay.

Sign-off on the new layout (``signoff run signoff/ppmr_rx.toml --only
slack,placement,macros,routing,antenna,drc,goals``) passed slack (78 of 78
items), placement, macros, routing, antenna and the kit's DRC deck. The goals
check failed: the die area goal passed (4,768,350 um2), but the throughput
goal has no figure without the bench, which that run left out. LVS, the grid,
power, IR drop and the electrical and clock checks were not run. The "before"
sign-off figures come from a slack run on the layout of commit 9176e4e.

Open
====

The smp tree is deeper than before (21 levels against 18): its insertion at
the slow corner rose by 0.46 ns, to 6.093 ns, and dec's by 0.03 ns. Both were
already over the specification's 3.5 ns and remain open in signoff/pending.
With the regions over the north 80% of the band the smp figure was 5.74 ns,
but the channel overflowed again. The hclk tree stays within its target.
