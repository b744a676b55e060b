==============================================================
25 Release 2.3's hand-off at both grades
==============================================================

Release 2.3's hand-off held one set of constraints, from the flow's
settings of the 100 MHz grade. Every func and capture file in
``build/handoff_r23/constraints/`` had smp_clk at 10 ns with 0.300 ns of
setup uncertainty, under the names that an 80 MHz set would carry, and no
target wrote or read back the specification's own grade. Releases 2.0 and
2.2 did the same.

Commit ab43848 names the flow's SDC of each grade and mode in
``flow/handoff.mk`` and writes the constraints and timing models once for
each grade, with the grade in the file name
(``ppmr_rx_<mode>_<grade>_<corner>.sdc``, ``ppmr_rx_<grade>_<corner>.lib``).
A layout of the 100 MHz flow gets both grades, releases 1.1 to 1.5 get
``80mhz`` alone, and ``make signoff-r23`` asks for both. The GDS, LEF,
netlist, chains and SPEF do not depend on the grade. Each grade's files are
read back against that grade's own timing, and the SDC, shift-constant and
timing-model fault cases run for each grade. The layout did not change.

The run
=======

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit ab43848 took 3 h 36 min 35 s (CI and two sign-off extraction runs
shared the machine for its first 45 min). It rebuilt every release from the
RTL. The final DEFs equal their records (1.5 fba82655ee0a, 2.0
e2b77d339a23, 2.2 b4fc2eb36ac9, 2.3 365fb7ad6401), and ``--record`` left
``runs/signoff.csv`` unchanged. The run ended non-zero on the own checks
that signoff/pending lists, and on nothing else:

.. code-block:: text

   SIGNOFF PASS ppmr_rx_eco4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS ppmr_rx_r23_100mhz: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS ppmr_rx_r23_80mhz: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   fill density: FAIL (release 1.5, the kit's minimum, listed)
   FAIL met4: 38 of 490 windows in range, reference 39 (release 2.3, listed)
   check-clocks: FAIL (release 2.3 targets: dec edge and insertion on ours, read order at ff, listed)
   fill rules: PASS, 71 rules on 5 layers, 7961856 fill shapes
   check-crosstalk: PASS at 100 MHz and at 80 MHz
   dropin: PASS, 331 items compared, 0 differences
   handoff: views of build/r23/pnr/11_fill.odb in build/handoff_r23, all read back

Every planted-fault case, the netlist simulations, the read capture and
status-read checks and the reset runs passed. Sign-off figures of release
2.3 equal runs/24's second run: setup +0.490 ns (100 MHz, capture) and
+2.990 ns (80 MHz), hold +0.113 ns, power 115.69 and 93.40 mW.

Read-back of the hand-off
=========================

The read-back of ``build/handoff_r23/``, grade by grade:

.. code-block:: text

   check_lib ppmr_rx_100mhz_ss_100C_1v60.lib: PASS, clock-to-output 4.306 ns over an insertion of 2.784 ns
   check_sdc ppmr_rx_func_100mhz_ss_100C_1v60.sdc: PASS, 8 exceptions with paths, 11 slacks ... (largest difference 0.0026 ns)
   check_sdc ppmr_rx_shift_100mhz_ss_100C_1v60.sdc: PASS, 3 exceptions with paths, 6 slacks ... (largest difference 0.0949 ns)
   check_sdc ppmr_rx_capture_100mhz_ss_100C_1v60.sdc: PASS, 8 exceptions with paths, 10 slacks ... (largest difference 0.0021 ns)
   check_lib ppmr_rx_80mhz_ss_100C_1v60.lib: PASS, clock-to-output 4.306 ns over an insertion of 2.784 ns
   check_sdc ppmr_rx_func_80mhz_ss_100C_1v60.sdc: PASS, 8 exceptions with paths, 11 slacks ... (largest difference 0.0026 ns)
   check_sdc ppmr_rx_shift_80mhz_ss_100C_1v60.sdc: PASS, 3 exceptions with paths, 6 slacks ... (largest difference 0.0949 ns)
   check_sdc ppmr_rx_capture_80mhz_ss_100C_1v60.sdc: PASS, 8 exceptions with paths, 10 slacks ... (largest difference 0.0021 ns)
   check_lib ppmr_rx_100mhz_ff_n40C_1v95.lib: PASS, clock-to-output 1.507 ns over an insertion of 0.996 ns
   check_sdc ppmr_rx_func_100mhz_ff_n40C_1v95.sdc: PASS, ... (largest difference 0.0009 ns)
   check_sdc ppmr_rx_shift_100mhz_ff_n40C_1v95.sdc: PASS, ... (largest difference 0.0002 ns)
   check_sdc ppmr_rx_capture_100mhz_ff_n40C_1v95.sdc: PASS, ... (largest difference 0.0004 ns)
   check_lib ppmr_rx_80mhz_ff_n40C_1v95.lib: PASS, clock-to-output 1.507 ns over an insertion of 0.996 ns
   check_sdc ppmr_rx_func_80mhz_ff_n40C_1v95.sdc: PASS, ... (largest difference 0.0009 ns)
   check_sdc ppmr_rx_shift_80mhz_ff_n40C_1v95.sdc: PASS, ... (largest difference 0.0002 ns)
   check_sdc ppmr_rx_capture_80mhz_ff_n40C_1v95.sdc: PASS, ... (largest difference 0.0004 ns)
   fault case sdc_80mhz: seen: met_redy, matches no path, setup smp_clk_gen:, unconstrained_endpoints: hrdata\[0\]
   fault case sdc_constant_80mhz: seen: differs from constraint value of 1 on pin u_smp_ctrl.u_fast_gate/CLK
   fault case lib_80mhz: seen: shorter than the clock insertion
   handoff-faults: every read-back failed on its broken views

The 80 MHz files hold smp_clk at 12.500 ns with 0.375 ns of setup
uncertainty, the 100 MHz files 10.000 ns and 0.300 ns. The GDS, LEF, chain
and SPEF checks passed as before (8 chains, the longest 559 flops, 0
loaded nets without parasitics). Each grade's differences to the project's
own timing are the same, since the port delays and exceptions do not
depend on the period. The two grades' shift files are equal byte for
byte. The timing models differ in their library names and in the value
that smp_clk's minimum period and pulse width checks carry, which is 75 ps
higher at 80 MHz (2.335 against 2.260 ns at ss, 0.956 against 0.881 ns at
ff), the difference of the two grades' setup uncertainties. One further
table entry differs by 0.01 ps at ss.

A trial in a clone before the commit wrote the same files, equal byte for
byte to the run's, and passed the same read-backs. The commit message of
ab43848 says that the trial's SPEF lacked the grade's cut resistances.
That is wrong: the hand-off's extraction takes the kit's cut resistances
whatever the grade, so the trial's SPEF equals the run's.

Release 2.3's own figures
=========================

From the same run, for the README's table. Skew at ss, registers only, by
``make check-clocks`` on sign-off's parasitics (ours in brackets): smp
0.347 (0.325), dec 0.376 (0.355), hclk 0.178 (0.190) ns. Release 2.0's
were 0.349, 0.339 and 0.178 ns on sign-off's parasitics; the dec figure
grew with the region buffer that release 2.3 moved. Static IR drop by
sign-off: 0.051% on VPWR at both grades (0.918 mV at
clock_region_dec_10), and on VGND 0.048% at 100 MHz (0.869 mV) and 0.047%
at 80 MHz (0.853 mV). The percentages are the worst-case drops of sign-off's
IR logs (``ir/VPWR.log``, ``ir/VGND.log`` of each configuration) over the
1.8 V supply. The SRAM figures in setup, power and IR drop rest on
the kit's typical-only SRAM view, so they are estimates.

Sign-off's extraction, tried again
==================================

Both ``tool:`` rows were tried again with signoff 1.6d on release 2.3,
in the trial clone whose DEFs equal the run's. ``signoff run --only
parasitics`` on the final DEF (7,961,856 fill shapes) and on the ECO's DEF
without fill gave SPEFs at ss, tt and ff that differ only in the date line.
On clock_trunk_dec_1_0_net, a double-width clock net on met3 and met4,
sign-off's SPEF gives 627 ohm and 175 fF where ours gives 488 ohm and 189
fF. Both rows stay.

What failed or went unchecked
=============================

- The own checks listed in signoff/pending failed as before: release 1.5's
  density, release 2.3's density compare by one met4 window, and release
  2.3's clock targets on our extraction and the read order at ff.
- CI (``.ci/run``, empty HOME, 4 threads) passed on ab43848 in 35 min
  22 s, slower than its 20 minute aim because the release run shared the
  machine.
- The hand-off read-back checks each file against the project's own
  timing with the same SPEF. It does not time the block in a parent.
- Release 1.5's hand-off (``build/handoff_eco4/``, 80mhz names) was
  written and read back in this run. ``make signoff-superseded``, which
  writes the hand-offs of releases 1.1 to 1.4, 2.0 and 2.2 (the last two
  now with both grades), was not run.
