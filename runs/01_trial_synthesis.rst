=====================================
01 Trial synthesis and SEGMENTS choice
=====================================

Commit efc17ff (the first complete RTL), synthesized flat at ss_100C_1v60
with registers kept by name, every instantiated clock gate kept and the seven
SRAM macros as black boxes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (units kept apart)
   * - u_derotator
     - 5,626
   * - u_tracker
     - 3,256
   * - u_slot_energy
     - 1,826
   * - u_decision
     - 1,422
   * - u_fifo
     - 1,271
   * - u_link
     - 840
   * - u_regs
     - 393
   * - u_metric_buffer, u_slot_buffer logic
     - 252, 149
   * - u_sample_in
     - 136
   * - top, controllers, synchronizers, test multiplexer
     - 200

The flat netlist has 14,294 cells, 2,953 registers and 154,986 um2 of cells
beside 1,991,769 um2 of macros. With SEGMENTS = 2 it has about 12,960 cells.
SEGMENTS = 4 is the nearer of the two to the planned 38,000 placed cells, and
is kept. Either value leaves the block at under half of the planned size: the
derotators came to 5,600 cells against a plan of 14,000, because the 6 x 8
multipliers and the quarter-wave tables are smaller than the plan assumed. No
logic was added to make up the difference; the plan's cell counts were
estimates.

The estimate before any repair, with ideal clocks and wires by fan-out, was
-2.50 ns worst slack (u_slot_energy segment energies and the tracker's
integrator). Placement with repair met it, so no RTL change followed
(record 02).

The outline follows from the measured area: 46% of the core gives a core of
3,055.3 x 1,528.6 um (die 3,075.6 x 1,550.4 um), smaller than the planned
3,250 x 1,625 um because the cell area is 0.155 mm2 and not 0.45 mm2.
