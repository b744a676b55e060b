include = "signoff/ppmr_rx.limits.toml"
# Release 1.2: the DROP_COUNT clear as an ECO on the routed release 1.1
# database. The design and bench are the patched copy that make eco-src
# writes, and synth is the patched RTL's netlist.
patience = 8
design = "build/eco/src/design.json"

[vars]
pnr = "build/pnr"

[files]
synth = "build/eco/syn/ppmr_rx.v"
def = "$pnr/9_eco_drop_clear.def"
gds = "$pnr/9_eco_drop_clear.gds"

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

# The ECO starts from the routed release 1.1 database.
[frozen]
start = "build/pnr/8_eco.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # gates of the old cones that the ECO left without a load
    "_13416_", "_13678_", "_13681_", "_13682_", "_13684_", "_13686_", "_13687_", "_13690_", "_13691_", "_13694_", "_13697_", "_13698_", "_13699_", "_13700_", "_13702_", "_13703_", "_13704_", "_13705_", "_13706_", "_13707_", "_13708_", "_13710_", "_13711_", "_24418_", "_24452_", "_24453_", "_24454_", "_24455_", "_24456_", "_24457_",
    # the four new registers, each on an existing clock leaf of its domain
    "u_regs.write_select[10]$_DFF_PN0_", "u_regs.clear_pending$_DFF_PN0_", "u_regs.held_clear$_DFF_P_",
    "u_regs.cfg_clear_drops$_DFF_PP0_",
]
reason = "the DROP_COUNT clear removes the dead gates of the changed cones and adds four registers (write_select[10], clear_pending and held_clear in hclk, cfg_clear_drops in smp)"

# ECO size, estimated from the changed cones before the first sign-off run
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 200
