=============================================
07 Second sign-off run and the last ECO fixes
=============================================

The whole sign-off command on the layout of commit 07f1c11 (ECO with
electrical repair), run as build/so_full2, then a fix of the one check that
failed, judged on that layout by ``--only electrical,slack,routing,antenna``.

Second run
==========

28 checks passed. Two failed: ``record``, because runs/signoff.csv did not
exist yet, and ``electrical``::

    FAIL  electrical   22 of 28 items passed
            fail slew/func/ss_100C_1v60: 11 pins over; worst u_slot_buffer_u_sram_2_u_macro_clk1_order6161/A 1.312 ns (at most 0.75)
            fail slew/func/tt_025C_1v80: 5 pins over; worst u_slot_buffer_u_sram_2_u_macro_clk1_order6161/A 0.8284 ns (at most 0.75)
    PASS  slack        78 of 78 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed

Worst setup slack was +0.473 ns (capture, ss_100C_1v60) and worst hold
+0.102 ns (ff_n40C_1v95). Mutants: 96.7% of the general draw and 90% of the
control draw caught; coverage 100% of lines and 99.4% of branches.

Diagnosis
=========

Every pin over the limit lay on an SRAM clk1 order chain. The chains start at
the driver of the net shared with the capture registers and end at the macro,
up to 1.4 mm away, and a clkdlybuf4s50 stage drove the long hop. The chains
are dont-touch, so the ECO's repair left them alone.

Fix and result
==============

The ECO puts a clock buffer at the output of each chain stage whose wire
reaches over 150 um or breaks the slew limit, behind a delay cell that keeps
the macro clock late. Three variants were run:

.. list-table::
   :header-rows: 1

   * - Variant
     - Slew over (ss)
     - Worst order margin, fast
   * - clkbuf_8 only
     - 0
     - -0.004 ns (metric macro 0)
   * - clkbuf_2 and delay cell
     - 11, with a buffer stacked in each round (285 fF on one net)
     - 
   * - clkbuf_8 and delay cell, slew trigger only
     - 3 (0.7585 ns: the flow's extraction read under the limit)
     - +0.30 ns
   * - clkbuf_16 and delay cell, 150 um trigger (kept)
     - 0
     - +0.30 ns

On the kept layout sign-off gave electrical 28 of 28, slack 78 of 78,
routing and antennas clean. The added stages make the macro clock pins the
latest sinks: smp insertion 5.67 ns at the macros (4.11 ns at registers) and
dec 6.78 ns (5.36 ns at registers), against the specification's 3.5 ns, which
stays open (record 06).
