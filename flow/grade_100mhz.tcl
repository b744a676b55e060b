# 100 MHz grade: smp_clk at 10 ns, in release 1.5's outline

# constraints
set sdc_dir constraints/grade_100mhz
set func_sdc $sdc_dir/ppmr_rx_func.sdc
set mode_sdcs [dict create func $func_sdc shift constraints/ppmr_rx_shift.sdc capture $sdc_dir/ppmr_rx_capture.sdc]

# floorplan
# Release 1.5's core, so that both grades take the same place in the chip.
set core_size {3055.32 1528.64}

# parasitics
# Release 1.5 found the platform's via3 and via4 values a ninth and a
# sixty-fifth of the kit's, which hid 0.25 ns of the dec clock's insertion.
set kit_cut_resistances 1

# clock tree
# A region whose loads lie further than this from the hub (um) stands half
# way to them on a trunk buffer of its own. The SRAM clk0 gate of macro 0 in
# the lower row is about 2,200 um from the dec hub, and one buffer there
# drove it with a 0.63 ns edge; a repeater behind that buffer cost 0.5 ns.
# With 1,200 um five regions left the hub and the dec root's edge reached
# 0.54 ns.
set clock_region_reach 1500.0
# Release 2.0's smp tree has more regions than stand at the hub, and it was
# built before the reach applied there. This region lies 1,569 um out and
# keeps its shared hub buffer, so that the release rebuilds as signed off.
set clock_region_reach_kept {clock_region_smp_0}
# The dec trunk's one repeater stands half way, not 600 um before the hub,
# so that the root's 1,800 um wire no longer reaches the repeater with a
# 0.62 ns edge.
set clock_trunk_tail 1100.0
# Read order is judged at both corners with 0.05 ns to spare. The tree's
# margin of 0.08 ns slowed read wires by delay cells that cost the dec tree
# 0.2 ns at the slow corner for 0.06 ns at the fast one.
set order_margin 0.06
# Balancing leaves every branch that leads to an SRAM clock pin at full
# strength. Judged by its registers alone, it slowed the read region of
# metric buffer macro 3 to a clkbuf_8 and its clk1 to 3.48 ns.
set clock_balance_keeps_macros 1

# repair
# Setup is repaired with this much to spare, for the metal fill that the
# flow's parasitics leave out. The capture-mode reset path runs 6 mm from
# the west pins to the lower macro row, and the fill, counted as ground,
# takes 0.42 ns of it.
set setup_margin 0.45

# routing
# Fill stays 1 um clear of clock wires on the layers above and below, as in
# release 1.5. Fill 1.5 um from wires (3 um stock) cost the reset path that
# margin and the dec tree 29 ps, so the stock spacing stays.
set fill_clock_clearance 1.0

# placement
# Each SRAM's read-data capture registers stay within this depth of its
# north edge (see flow/floorplan.tcl).
set capture_region_depth 60.0
