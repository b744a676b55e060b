====
Runs
====

One line per run that decided something. Setup and hold are the worst over
the modes at the slow and fast corners; "flow" figures come from the flow's
own estimates, "sign-off" figures from the sign-off command's extraction.
Overflow is global routing's, DRC the router's markers and the kit deck's.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 01 trial synthesis
     - efc17ff
     - synthesis
     - -2.50 (estimate before repair)
     - -146.6
     - 
     - 
     - 
     - 154,986 um2 cells, 1.99 mm2 macros
   * - 02 first layout
     - d54d6ea
     - GDS
     - +0.34 placed, +1.56 routed (flow)
     - 0
     - -0.51 (flow, shift)
     - 0
     - 0 router
     - core 3,055 x 1,529 um
   * - 03 first sign-off
     - d54d6ea
     - sign-off
     - +0.875 (sign-off)
     - 0
     - +0.108
     - 0
     - 0 deck, fill on wrong layers
     - 4.77 mm2 die
   * - 04 hold per mode
     - 156b4a6
     - routed
     - +0.81 (flow)
     - 0
     - +0.10 (flow, every mode)
     - 1
     - 0 router
     - 
   * - 04 read-capture order
     - 50e385d
     - routed
     - +1.39 (flow)
     - 0
     - -0.16 before ECO
     - 450
     - 0 router
     - 
   * - 05 first whole sign-off
     - aabb570
     - sign-off
     - +1.18
     - 0
     - -0.002 (ff, input)
     - 1
     - 0
     - 48.2% utilization
   * - 06 designed trunk (dropped)
     - b5a3504
     - clock tree, routed
     - +1.33 (flow)
     - 0
     - -0.15 before ECO
     - 235
     - 0 router
     - 
   * - 07 second whole sign-off
     - 07f1c11
     - sign-off
     - +0.473
     - 0
     - +0.102
     - 235
     - 0
     - 219,238 um2 cells
   * - 08 final sign-off
     - 459e58e
     - sign-off
     - +0.480 (sign-off)
     - 0
     - +0.109
     - 235
     - 0
     - 20,398 placed cells
   * - 09 designed tree (dropped)
     - 4290fa3
     - clock tree, global route
     - 
     - 
     - 
     - 235 (843 with a wider FIFO band)
     - 
     - 
   * - 10 mutant survivors
     - 8fd4679
     - function checks on the layout of 8ba8da8
     - 
     - 
     - 
     - 
     - 
     - 30 of 30 and 20 of 20 mutants caught
   * - 11 gate copies and read order
     - 116a137
     - sign-off slack, clocks, electrical
     - +0.615 (sign-off)
     - 0
     - +0.075
     - 172
     - 0 router
     - insertion 4.52 and 5.59 ns (reversed order and metric region dropped)
   * - 12 channel congestion
     - 24dfe72
     - sign-off slack, placement, routing, drc
     - +1.106 (sign-off)
     - 0
     - +0.103
     - 0
     - 0
     - insertion 6.09 and 6.76 ns on the old tree
   * - 13 whole sign-off, merged tree and floorplan
     - 429e145
     - sign-off, GDS, hand-off
     - +1.165 (sign-off)
     - 0
     - +0.106
     - 0
     - 0
     - 20,268 placed cells; insertion 4.27 and 5.78 ns (open)
   * - 14 release 1.0
     - 16b093e
     - sign-off, GDS, hand-off
     - +1.165 (sign-off)
     - 0
     - +0.106
     - 0
     - 0
     - identical to 13; insertion 4.27 and 5.78 ns (open)
   * - 15 clock trees built to one depth
     - fb24904 (same final DEF as the run on the branch)
     - sign-off, GDS, hand-off
     - +1.239 (sign-off)
     - 0
     - +0.102
     - 0
     - 0
     - 19,817 placed cells; insertion 3.29 and 3.48 ns (met)
   * - 16 release 1.1
     - 2c7b9b8
     - sign-off, GDS, hand-off
     - +1.239 (sign-off)
     - 0
     - +0.102
     - 0
     - 0
     - identical to 15; insertion 3.29 and 3.48 ns; signed off
   * - 17 release 1.2, DROP_COUNT clear as an ECO
     - bef897a (first run at 5e64208)
     - sign-off of both releases, GDS, hand-off
     - +1.237 (sign-off)
     - 0
     - +0.102
     - 0
     - 0
     - 71 cells added, 30 removed, none moved; insertion 3.29 and 3.48 ns
   * - 18 release 1.3, clock electrical margins as an ECO
     - 009b895
     - sign-off of the three releases, GDS, hand-off
     - +1.238 (sign-off)
     - 0
     - +0.102
     - 0
     - 0
     - 1 cell added, 10 moved, 1 resized; dec insertion 3.314 ns (sign-off
       extraction); tt setup 85.6 ps under release 1.2 (open)
   * - 19 release 1.4, SRAM clock gating as a power ECO
     - e478f5c
     - sign-off of the four releases, GDS, hand-off
     - +1.238 (sign-off)
     - 0
     - +0.103
     - 0
     - 0
     - 36 cells added, 21 removed; 93.28 mW (116.92 before); dec insertion
       3.386 ns (sign-off extraction), 3.656 ns (flow's, over 3.5)
   * - 20 release 1.5, clock insertion on the layout as drawn
     - 90743fd
     - sign-off of the five releases, GDS, hand-off
     - +1.238 (sign-off)
     - 0
     - +0.103
     - 0
     - 0
     - 1 cell moved, 37,242 fill shapes cleared; dec insertion 3.402 ns
       (flow's extraction), 3.370 ns (sign-off's); density under the
       kit's minimum (open)
   * - 21 release 2.0, the 100 MHz grade laid anew
     - f449a85
     - sign-off of releases 1.5 and 2.0 (both grades), GDS, hand-off
     - +0.490 (sign-off, 100 MHz, capture); +0.097 with the fill (ours)
     - 0
     - +0.112
     - 23 tracks (global route)
     - 0
     - 22,458 cells placed, 48.6%; dec insertion 3.302 ns (sign-off's),
       3.424 ns (ours); 115.68 mW at 100 MHz; 100 MHz OPEN on the locked
       bench's acquisition run
   * - 22 release 2.1, status reads judged per read
     - 80a8695
     - sign-off of releases 1.5 and 2.1 (both grades) on release 2.0's
       database
     - +0.490 (sign-off, 100 MHz, capture)
     - 0
     - +0.112
     - 23 tracks (global route, release 2.0)
     - 0
     - release 2.0's layout byte for byte; 100 MHz PASS with the bench,
       netlists, mutants and coverage at 10 ns
   * - 23 release 2.2, metal fill by the kit's rules
     - a7c60c1
     - sign-off of releases 1.5 and 2.2 (both grades), fill ECO on release
       2.1's database
     - +0.490 (sign-off, 100 MHz, capture); +0.253 with the fill (ours)
     - 0
     - +0.112
     - 23 tracks (global route, release 2.0)
     - 0
     - 7,953,165 fill squares by the kit's rules; windows under the minimum
       478, 363, 476, 451, 490 (met1 to met5), 2,077 beyond any kit fill;
       100 MHz PASS, 80 MHz PASS
   * - 24 release 2.3, crosstalk bound and clock margins
     - 848e571, ad500ec
     - sign-off of releases 1.5 and 2.3 (both grades), cell ECO on release
       2.2's database
     - +0.490 (sign-off, 100 MHz, capture); +0.061 on the crosstalk bound
       (ours)
     - 0
     - +0.113; +0.021 on the bound
     - 23 tracks (global route, release 2.0)
     - 0
     - bound passes at both grades; dec edge 0.448 (sign-off), 0.483 ns
       (ours, missed); read order at ff missed; 100 MHz PASS, 80 MHz PASS
       at ad500ec
   * - 25 release 2.3's hand-off at both grades
     - ab43848
     - sign-off of releases 1.5 and 2.3 (both grades), hand-off of both
       grades from release 2.3's unchanged database
     - +0.490 (sign-off, 100 MHz, capture); +0.061 on the crosstalk bound
       (ours)
     - 0
     - +0.113; +0.021 on the bound
     - 23 tracks (global route, release 2.0)
     - 0
     - every final DEF as recorded; 16 constraint files and 4 timing
       models read back; 100 MHz PASS, 80 MHz PASS
