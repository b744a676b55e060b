include = "signoff/ppmr_rx.limits.toml"
# Release 1.5: smp and dec clock insertion on the layout as drawn, a clock
# ECO on the routed release 1.4 database. It changes no function, so the
# design, netlist and bench are release 1.4's.
patience = 8
design = "build/eco_power/src/design.json"

[vars]
pnr = "build/pnr"

[files]
synth = "build/eco_power/syn/ppmr_rx.v"
def = "$pnr/12_eco_insertion.def"
gds = "$pnr/12_eco_insertion.gds"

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

# The ECO starts from the routed release 1.4 database.
[frozen]
start = "build/pnr/11_eco_power.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # read clock buffer of metric buffer macro 2's clk1, moved toward its gate
    "clock_read_u_metric_buffer_g_sram2_u_sram_u_macro",
]
reason = "the clock ECO moves the read clock buffer of metric buffer macro 2's clk1 next to the region net's pin nearest its gate and routes its two nets again; no other cell or pin changes, and the metal fill over and under the clock wires is removed"

# ECO size, from the estimate before the first layout: one buffer moved, its
# two nets routed again, and room for the antenna repair of the new wires
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 4

# power on the workload, release 1.4's 93.28 mW plus 1 mW
[[goal]]
figure = "power_mw"
max = 94.3

# Worst setup at the slow corner and worst hold at the slow and fast corners,
# each exactly 10 ps under release 1.4's sign-off figures (runs/19)
[[goal]]
figure = "hold_slack_capture_ff_n40C_1v95_ns"
min = 0.093609

[[goal]]
figure = "hold_slack_capture_ss_100C_1v60_ns"
min = 0.226772

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.093609

[[goal]]
figure = "hold_slack_func_ss_100C_1v60_ns"
min = 0.250968

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.092843

[[goal]]
figure = "hold_slack_shift_ss_100C_1v60_ns"
min = 0.226772

[[goal]]
figure = "setup_slack_capture_ss_100C_1v60_ns"
min = 1.227995

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 1.227995

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 11.205802
