=====================
02 First layout pass
=====================

Commit d54d6ea, SEGMENTS = 4, flow at 4 threads, from synthesis to GDS in
about four minutes.

Placement put 18,610 cells (33,546 taps aside) at 46.9% utilization. Scan
swap turned 2,939 flops into scan flops, stitched into six smp chains of 368
to 371 flops, one dec chain of 559 and one hclk chain of 157 with the four
BURST flops at its head. Global routing at placement ended with no overflow
(met1 9.6%, met2 12.5%, met3 10.8%, met4 4.4%).

.. list-table:: Slow corner, ideal clocks, 5% OCV, after placement
   :header-rows: 1

   * - Mode
     - Worst setup (ns)
     - TNS
     - Worst hold (ns)
   * - func
     - +0.338 (smp_clk_gen)
     - 0
     - +0.346
   * - shift
     - +12.13 (dec_clk_gen)
     - 0
     - +0.328
   * - capture
     - +0.338 (smp_clk_gen)
     - 0
     - +0.346

The worst path was u_tracker.sums[26] to u_tracker.forward_product[1][22],
11.3 ns of multiply and add in one cycle. After the clock tree and routing the
func setup slack was +1.56 ns, with no router or antenna violations.

The stock clock tree gave 5.3 to 6.2 ns of insertion on smp_clk and 5.5 to
6.3 ns on dec_clk at the slow corner, against the specification's 3.5 ns, and
2.6 to 3.0 ns on hclk against 3.0 ns. The flow's own hold check, with all
modes loaded at once, left shift outputs at -0.51 ns; sign-off (record 03)
timed them one mode at a time and found no hold miss.

The early sign-off run on the placed DEF passed (lock, constrained, sdc,
exceptions and taps). Each CI check was seen to fail once: a database with a
flipped macro, a moved pin, a cut chain link and a disconnected VPWR pin
failed the plan check and the placement check; an SDC with a name that
matches nothing and an exception with no path failed the constraint check.
