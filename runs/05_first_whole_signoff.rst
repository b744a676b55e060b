================================
05 First whole sign-off run
================================

The whole sign-off command (build/so_full1) on the layout of commit aabb570:
hold per mode, read-order chains behind the SRAM clocks, scan_en tree kept,
fill on its own layers, ECO acting only on violations. 26 checks passed,
among them drc and lvs for the first time, gatesim, mutants (after the bench
work of commit 386e47e), coverage, rtl, crossings, power and ir.

Lines from the report::

    FAIL  electrical   10 of 28 items passed
            fail slew/func/ss_100C_1v60: 91 pins over; worst scan_out_gate_6/B 3.288 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 39 pins over; worst u_slot_buffer.u_sram_2.u_macro/dout1[10] 60.75 fF (at most 27.56)
    FAIL  slack        76 of 78 items passed
            fail hold/func/ff_n40C_1v95: -0.00202 ns (at least 0), sample_data[81] to u_sample_in.slot_data[81]$_DFF_P_/D
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed

Diagnosis:

- The flow had timed everything on estimated wires. With extracted wires the
  SRAM read-data nets carried up to 61 fF against the macro's 27.6 fF limit,
  and the scan_out gates, the constant hrdata outputs and one clock leaf
  broke the slew limit. The scan_out gates sit on the scan_en tree, which was
  dont-touch after placement.
- The hold miss was hidden because the flow read the SDC before routed
  parasitics existed, so the input delays followed the estimated clock
  arrival (1.48 ns) and not the extracted one (1.25 ns).

Fix (commit 12d4718): the ECO stage extracts each corner, reads the SDC again,
repairs slew, capacitance and fanout over every net with the scan case
analysis and the dont-touch lifted, buffers the SRAM outputs at the halo,
upsizes overloaded clock leaves and constant output drivers, and repairs hold
with a 0.05 ns margin. Judged on that layout by the sign-off command: slew
and capacitance 0 over, hold +0.098 ns, setup +1.18 ns (runs/07 follows).

Not run in this record: the project's clock check, which failed only on
insertion (runs/06).
