include = "signoff/ppmr_rx.limits.toml"
# Release 2.3 at 80 MHz: the database of release 2.3 against the 80 MHz
# limits and constraints, with release 1.5's design description, as release
# 2.2 at 80 MHz.
patience = 8
design = "build/eco_power/src/design.json"

[vars]
pnr = "build/r23/pnr"

[files]
synth = "build/r20/syn/ppmr_rx.v"
def = "$pnr/11_fill.def"
gds = "$pnr/11_fill.gds"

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

# The kit's density rules run on the GDS with its fill.
[decks]
density = true

[frozen]
start = "build/r22/pnr/9_fill.def"
keep = ["logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # dec region buffer of macro 1's clk0 gate, moved out along its wire
    "clock_region_dec_2",
    # reset-path buffers, resized and placed again
    "rebuffer4237", "rebuffer4265",
    # hold delay cells, resized to wider cells and placed again
    "hold8146", "hold8150", "hold8151", "hold8152", "hold8153", "hold8154",
    "hold8155", "hold8157", "hold9696", "hold9697", "hold9698", "hold9699",
    "hold9700", "hold9701", "hold9702", "hold9703", "hold9704", "hold9705",
    "hold9706", "hold9707", "hold9720", "hold9721", "input5341", "input5344",
    "input5347", "input5348", "input5349", "input5351", "input5354",
    "input5358", "input5359", "input5362", "input5384", "input5387",
    "input5389", "input5394"
]
reason = "the ECO moves one dec region buffer out along its wire, resizes two reset-path buffers and the cells before 58 data pins, adds delay cells before 20 more, places the wider cells again and routes their nets again; every other wire is held, and the metal fill is laid again"

# ECO size, as flow/eco_margin_settings.tcl sets it
# delay cells before the 20 data pins that a register drives straight
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 0

# the cells before 58 data pins and two reset-path buffers
[[goal]]
figure = "cells_resized"
max = 60

# the resized cells that grew and were placed again (38) and the dec region
# buffer of macro 1's clk0 gate
[[goal]]
figure = "cells_moved"
max = 39

# at most the 161 nets of every added, moved or resized cell, which
# flow/eco_margin.tcl routes again, and the fill, as release 2.2 counted it;
# sign-off counted 129 of 137 on a trial of the ECO
[[goal]]
figure = "nets_rerouted"
max = 162

# power on the workload, release 2.2's 93.38 mW plus 0.5 mW
[[goal]]
figure = "power_mw"
max = 93.88

# Setup and hold in every mode at every corner, each exactly 10 ps under
# release 2.2's sign-off figures at 80 MHz (runs/23)
[[goal]]
figure = "hold_slack_capture_ff_n40C_1v95_ns"
min = 0.102318

[[goal]]
figure = "hold_slack_capture_ss_100C_1v60_ns"
min = 0.307238

[[goal]]
figure = "hold_slack_capture_tt_025C_1v80_ns"
min = 0.188783

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.102318

[[goal]]
figure = "hold_slack_func_ss_100C_1v60_ns"
min = 0.328140

[[goal]]
figure = "hold_slack_func_tt_025C_1v80_ns"
min = 0.203630

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.108869

[[goal]]
figure = "hold_slack_shift_ss_100C_1v60_ns"
min = 0.301639

[[goal]]
figure = "hold_slack_shift_tt_025C_1v80_ns"
min = 0.165967

[[goal]]
figure = "setup_slack_capture_ff_n40C_1v95_ns"
min = 4.767311

[[goal]]
figure = "setup_slack_capture_ss_100C_1v60_ns"
min = 2.980046

[[goal]]
figure = "setup_slack_capture_tt_025C_1v80_ns"
min = 4.434163

[[goal]]
figure = "setup_slack_func_ff_n40C_1v95_ns"
min = 4.767311

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 3.503172

[[goal]]
figure = "setup_slack_func_tt_025C_1v80_ns"
min = 4.434163

[[goal]]
figure = "setup_slack_shift_ff_n40C_1v95_ns"
min = 16.468822

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 10.480046

[[goal]]
figure = "setup_slack_shift_tt_025C_1v80_ns"
min = 14.736704
