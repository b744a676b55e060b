==========================================
04 Hold per mode, SRAM read order, scan_en
==========================================

Two runs of the layout flow from the placement of record 02.

Hold one mode at a time (commit 156b4a6)
=========================================

The flow read all three mode SDCs before any corner existed, so
``at_mean_arrival`` found no registers in shift and capture and gave their
port budgets no reference pin. The hold repair then timed the shift ports
against time 0 and reported +0.15 ns where the routed shift outputs missed by
0.51 ns. With the corners defined first and hold repaired in each mode in
turn at both corners:

.. list-table:: Worst hold, both corners (ns)
   :header-rows: 1

   * - Step
     - func
     - capture
     - shift
   * - after the tree, before repair
     - -0.11
     - -0.01
     - -6.33
   * - after repair
     - +0.10
     - +0.10
     - +0.10
   * - after global route and repair
     - +0.12
     - +0.11
     - +0.12

Fences that held the smp and dec domains in the north band were tried and
dropped: with the named registers fenced placement WNS fell to -2.34 ns, and
with all their logic fenced global routing overflowed by about 8,600 tracks.

SRAM read-capture order and scan_en (commit 50e385d)
=====================================================

``make check-clocks`` found every SRAM's clk1 arriving before the registers
that capture its read data, by up to 0.33 ns at the slow corner, so read data
could change before it was sampled (review case SR-1). One clock buffer in
front of each clk1 was not enough, because the shared clock path ended five
levels above the leaves. clk1 now moves onto the deepest ungated net shared
with its capture registers and sits behind clkbuf_4 stages until its branch
is 1.07 times theirs plus 20 ps.

.. list-table:: Routed, slow corner, func (ns)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - order margin, slot buffer macros
     - -0.06, -0.04, -0.29
     - +0.25, +0.13, +0.13
   * - order margin, metric buffer macros
     - -0.01 to +0.08
     - +0.25 to +0.27
   * - smp insertion, max
     - 5.86
     - 5.07
   * - dec insertion, max
     - 5.58
     - 6.21
   * - global route overflow (tracks)
     - 1
     - 450

The order margins at the fast corner went from -0.10 to +0.06 at worst. The
decision bank and the FIFO entries were held in the middle of the north band
by loose regions, which moved the smp tree's root north. The dec insertion
grew because the order chains in front of the metric macros count in it.

The scan_en tree left by placement had 0.47 ns of slew, but the clock tree
stage's timing repair removed or shrank its buffers, since they lie on no
timed path, and sign-off measured 3.9 ns. The tree is now repaired with the
case analysis lifted and marked dont-touch.
