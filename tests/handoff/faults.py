#!/usr/bin/env python3
"""Broken copies of the hand-off views, one fault or a few a view, on which every read-back must fail."""

import argparse
import os
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("handoff")
parser.add_argument("out")
parser.add_argument("pin_order")
parser.add_argument("stitched")
parser.add_argument("--grades", nargs="+", required=True, help="grades whose constraints the hand-off holds")
arguments = parser.parse_args()
source = arguments.handoff
out = arguments.out
os.makedirs(out, exist_ok=True)


def read(name):
    with open(os.path.join(source, name)) as handle:
        return handle.read()


def write(name, text):
    with open(os.path.join(out, name), "w") as handle:
        handle.write(text)


def replace_once(text, old, new):
    if old not in text:
        raise SystemExit(f"faults: '{old}' not found")
    return text.replace(old, new, 1)


# SDC of each grade: a misspelt port, an exception with no path, a wider
# setup uncertainty that moves the slacks, and a port left without an
# output delay
for grade in arguments.grades:
    name = f"ppmr_rx_func_{grade}_ss_100C_1v60.sdc"
    sdc = read(f"constraints/{name}")
    sdc = replace_once(sdc, "[get_ports met_ready]", "[get_ports met_redy]")
    # the smp uncertainty of the grade, half a nanosecond wider
    smp_uncertainty = re.search(r"set_clock_uncertainty -setup (\d+\.\d+) \[get_clocks \{smp_clk smp_clk_gen\}\]", sdc)
    if smp_uncertainty is None:
        raise SystemExit(f"faults: no setup uncertainty of smp_clk found in {name}")
    wider = f"{float(smp_uncertainty.group(1)) + 0.5:.3f}"
    sdc = replace_once(sdc, smp_uncertainty.group(0), smp_uncertainty.group(0).replace(smp_uncertainty.group(1), wider))
    rest = " ".join(f"hrdata[{bit}]" for bit in range(1, 32))
    sdc = sdc.replace("[get_ports {hreadyout hresp hrdata[*]}]", f"[get_ports {{hreadyout hresp {rest}}}]")
    sdc += "\n# no path\nset_false_path -from [get_ports hclk] -to [get_ports {scan_out[0]}]\n"
    write(name, sdc)

    # shift SDC: a case value that the netlist's constants contradict
    name = f"ppmr_rx_shift_{grade}_ss_100C_1v60.sdc"
    shift = read(f"constraints/{name}")
    shift += "\n# against the constant from smp_clk\nset_case_analysis 1 [get_pins u_smp_ctrl.u_fast_gate/CLK]\n"
    write(name, shift)

    # functional constraints without the propagated clock, for a timing view
    # whose arcs lack the insertion
    model = read(f"constraints/ppmr_rx_func_{grade}_ss_100C_1v60.sdc")
    write(f"ppmr_rx_func_{grade}_ideal.sdc", replace_once(model, "set_propagated_clock [all_clocks]", ""))

# netlist: one cell that the kit does not have
netlist = read("ppmr_rx.v")
write("ppmr_rx.v", replace_once(netlist, "sky130_fd_sc_hd__sdfxtp_1 ", "sky130_fd_sc_hd__sdfxtp_7 "))

# SPEF: the parasitics of five loaded nets left out
spef = read("ppmr_rx_ss_100C_1v60.spef")
nets = [match for match in re.finditer(r"^\*D_NET .*?^\*END\n", spef, re.S | re.M)]
dropped = [match for match in nets if "*I" in match.group(0)][100:105]
for match in reversed(dropped):
    spef = spef[:match.start()] + spef[match.end():]
write("ppmr_rx_ss_100C_1v60.spef", spef)

# chain definitions: a misspelt flop and two flops swapped
chains = read("ppmr_rx_scan_chains.txt").split("\n")
flops = [index for index, line in enumerate(chains) if line.startswith("  ")]
chains[flops[10]] = chains[flops[10]].replace("$_DFF", "$_DFX", 1)
chains[flops[20]], chains[flops[21]] = chains[flops[21]], chains[flops[20]]
write("ppmr_rx_scan_chains.txt", "\n".join(chains))

# the stitched chains that the database must follow: two flops swapped
with open(arguments.stitched) as handle:
    stitched = handle.read().split("\n")
flops = [index for index, line in enumerate(stitched) if line.startswith("  ")]
stitched[flops[5]], stitched[flops[6]] = stitched[flops[6]], stitched[flops[5]]
write("stitched_chains.txt", "\n".join(stitched))

# LEF: VPWR on met4, and a pin order with two ports swapped
lef = read("ppmr_rx.lef")
power = lef.index("PIN VPWR")
lef = lef[:power] + replace_once(lef[power:], "LAYER met5 ;", "LAYER met4 ;")
write("ppmr_rx.lef", lef)
with open(arguments.pin_order) as handle:
    order = handle.read()
write("pin_order.txt", replace_once(order, "hsel haddr[0:11]", "haddr[0:11] hsel"))

# GDS: a top cell of the right name with a single met1 box
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ppmr_rx")
top.shapes(layout.layer(68, 20)).insert(db.DBox(0, 0, 100, 50))
layout.write(os.path.join(out, "ppmr_rx.gds"))

# the flow's functional SDC with a command that the generator has no rule
# for
for name in ("ppmr_rx_func.sdc", "ppmr_rx_common.sdc"):
    with open(os.path.join("constraints", name)) as handle:
        text = handle.read()
    if name == "ppmr_rx_func.sdc":
        text += "\nset extra_ports [all_inputs]\n"
    write(name, text)
print(f"faults: broken copies in {out}")
