include = "signoff/ppmr_rx.limits.toml"
# Release 1.3: a clock electrical ECO on the routed release 1.2 database.
# It changes no function, so the design, bench and netlist are release
# 1.2's patched copy and its synthesized netlist.
patience = 8
design = "build/eco/src/design.json"

[vars]
pnr = "build/pnr"

[files]
synth = "build/eco/syn/ppmr_rx.v"
def = "$pnr/10_eco_clock.def"
gds = "$pnr/10_eco_clock.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppmr_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppmr_rx_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ppmr_rx_capture.sdc"]

# The layout is made with a copy of the kit's LEF that gives each input a gate
# area, so that antenna repair protects the macro pins.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the typical-only SRAM view limits these pins to 0.04 ns of slew, which no cell of the library meets, so they are held to the design's limit"

# structure
[[allow]]
what = "latch"
names = ["u_smp_ctrl.u_test_latch", "u_dec_ctrl.u_test_latch"]
reason = "each clock controller opens its test_clk gate through a latch that test_mode low clears"

[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "read data bits above the widest register read as zero, and only the block identifier sets the others"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "AHB-Lite bits that no register uses: SEQ is taken like NONSEQ, and every register fits in the lower half word"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gates are added by the layout flow after synthesis"

# resets
[[crossing]]
scheme = "reset"
from = ["smp_rst_n", "dec_rst_n"]
modes = ["func"]
reason = "domain resets from outside pins, asserted at any time and released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["smp_rst_n", "dec_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers pass the pins straight through, so the tester sets the domain resets directly"

# FIFO between smp and dec
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per push or pop"

# configuration and status handshakes between hclk and smp
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.config_ack", "u_regs.status_request", "u_regs.status_ack"]
reason = "request and acknowledge levels of the configuration and status handshakes, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*"]
reason = "the configuration set is held in hclk until acknowledged and captured in smp on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_*"]
reason = "the status snapshot is held in smp until acknowledged and captured in hclk on the synchronized request; this needs every smp_rst_n pulse to last 3 hclk cycles, as the interface requires, since a shorter one can leave the handshake with copies that meet a snapshot change"

# The release of the smp reset asks hclk to send the configuration again.
[[crossing]]
scheme = "reset"
from = ["u_smp_reset_sync.stage_2"]
reason = "the synchronized smp reset enters hclk through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].record"]
reason = "FIFO records, read in dec only behind the synchronized write pointer"

# capture pulse counts into the controllers
[[crossing]]
scheme = "static"
from = ["u_regs.burst"]
reason = "the pulse counts change only by a register write or by scan shift, while the capture sequencers are held cleared"

[power]
mode = "func"

# The ECO starts from the routed release 1.2 database.
[frozen]
start = "build/pnr/9_eco_drop_clear.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # trunk buffers of dec, moved back along the root wire to shorten it
    "clock_trunk_dec_1_0", "clock_trunk_dec_1_1", "clock_trunk_dec_1_2",
    # region buffers of the clk0 leaves of metric buffer macros 0 and 1, moved onto the root wire above their macros
    "clock_region_dec_0", "clock_region_dec_1",
    # region buffer of the clk0 leaf of metric buffer macro 3, clkbuf_4 to clkbuf_8
    "clock_region_dec_9",
    # last clk1 buffers, moved from the capture gates onto their wires near the pins
    "clock_order_u_metric_buffer_g_sram1_u_sram_u_macro6329", "clock_order_u_metric_buffer_g_sram2_u_sram_u_macro6328",
    "clock_order_u_metric_buffer_g_sram3_u_sram_u_macro6327", "clock_order_u_slot_buffer_u_sram_2_u_macro6320",
    # second clk1 buffer of metric buffer macro 0, new, and the macro whose clk1 it drives
    "clock_pin_u_metric_buffer_g_sram0_u_sram_u_macro_clk1", "u_metric_buffer.g_sram[0].u_sram.u_macro",
]
reason = "the clock ECO moves the dec trunk buffers, two region buffers and four clk1 buffers, resizes one region buffer and adds a second clk1 buffer to metric buffer macro 0; no other cell or pin changes"

# ECO size, from the design review's estimate before the first layout
[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "nets_rerouted"
max = 70

# Worst setup and hold of each mode and corner at most 10 ps under release
# 1.2's sign-off (runs/17)
[[goal]]
figure = "hold_slack_capture_ff_n40C_1v95_ns"
min = 0.0918

[[goal]]
figure = "hold_slack_capture_ss_100C_1v60_ns"
min = 0.2274

[[goal]]
figure = "hold_slack_capture_tt_025C_1v80_ns"
min = 0.1645

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.0918

[[goal]]
figure = "hold_slack_func_ss_100C_1v60_ns"
min = 0.2516

[[goal]]
figure = "hold_slack_func_tt_025C_1v80_ns"
min = 0.1779

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.0929

[[goal]]
figure = "hold_slack_shift_ss_100C_1v60_ns"
min = 0.2274

[[goal]]
figure = "hold_slack_shift_tt_025C_1v80_ns"
min = 0.1402

[[goal]]
figure = "setup_slack_capture_ff_n40C_1v95_ns"
min = 4.8291

[[goal]]
figure = "setup_slack_capture_ss_100C_1v60_ns"
min = 1.2269

[[goal]]
figure = "setup_slack_capture_tt_025C_1v80_ns"
min = 4.5173

[[goal]]
figure = "setup_slack_func_ff_n40C_1v95_ns"
min = 4.8291

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 1.2269

[[goal]]
figure = "setup_slack_func_tt_025C_1v80_ns"
min = 4.5173

[[goal]]
figure = "setup_slack_shift_ff_n40C_1v95_ns"
min = 16.7661

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 11.2156

[[goal]]
figure = "setup_slack_shift_tt_025C_1v80_ns"
min = 15.1239
