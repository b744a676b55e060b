========================================
03 First sign-off run on the routed layout
========================================

The layout of record 02 (commit d54d6ea), judged by the sign-off command in
two parts: ``--only logic,timing,layout,decks`` before the bench was in place,
and ``--only gatesim,power,ir`` once it was (commit 10baa8f).

Lines from the report::

    PASS  size         the design has 14262 of the 76000 cells planned
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    13 of 13 items passed
    PASS  slack        78 of 78 items passed
    PASS  clocks       33 of 33 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna, grid, macros, placement, parasitics, corners, constrained, exceptions, sdc
    FAIL  electrical   slew/func/ss_100C_1v60: 172 pins over; worst rebuffer11/A 3.935 ns (at most 0.75)
    FAIL  rtl          sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously
    FAIL  drc, lvs     gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, which belongs on layer 36/28, ...
    PASS  gatesim      16 of 16 items passed
    PASS  power        power_mw=113.77
    PASS  ir           static, with ideal supplies: VPWR and VGND over their 56 pin shapes on met5

The kit's DRC deck itself found no marker; drc and lvs failed only because the
stream put the metal fill on the wrong layers. Setup slack was +0.875 ns and
hold slack +0.108 ns over every mode and corner.

Diagnosis and fixes:

- The slew misses are all on the scan_en tree (SCE pins of scan flops and
  clock gates). scan_en is under case analysis in every mode, so the repair
  steps left the net alone after placement. The placement stage must buffer
  it and keep the tree through the later stages.
- hresetn is released synchronously by the AHB system but used as an
  asynchronous reset in the RTL, which is what design.json must state.
- The GDS step needs the fill layers mapped to datatype 28 of each metal.

Not yet run at that point: bench, coverage and mutants on the sign-off
configuration (run separately: bench passed, coverage passed, mutants caught
24 of 30 in the general draw against 26 needed, and passed the control draw).
