# Settings of the fill ECO of release 2.2

# Fill counts as load on the nets beside it, above and below, so each class
# of net keeps fill at its own distance from its wires (um), on its own
# layer and on the layers one, two, three and four away. A class with 0
# keeps the kit's distances, as every other net does: 0.3 to 3 um on its
# own layer by the size of the square.
#
# Release 2.1 kept fill 3 um from every wire on its own layer and 1 um from
# clock wires on the layers just above and below. With the kit's fill and
# only those clearances, the capture-mode reset path lost 0.50 ns and func
# setup 0.13 ns. Clock nets 1 um clear on the two layers each side still
# took hclk 9 ps later and hold 44 ps lower; 2 um on the layers next to
# them and 1 um two layers away keep both at release 2.1's figures or
# better. The SRAM read and port paths that are not short of slack take
# the kit's distances.
set fill_classes {
    clock       {3.0 2.0 1.0}
    reset_path  {3.0 1.0 1.0}
    timing      {3.0 1.0}
    sram_read   {0}
    port        {0}
}
# Nets whose driver has less setup slack than this in func or capture
# (ns). A net outside every class lost at most 0.19 ns to the kit's fill.
set fill_timing_slack 1.2
