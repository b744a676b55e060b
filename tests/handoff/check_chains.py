#!/usr/bin/env python3
"""Read-back of the scan chain definitions against the hand-off netlist: every listed flop exists once as a scan flop
of its edge and domain, the counts match, every scan flop is listed, and each chain is connected in the listed order
from scan_in to scan_out."""

import argparse
import re
import sys

MAX_LENGTH = 1200
# clock roots of the domains and the capture clock of each
ROOTS = {"u_smp_ctrl.u_out_gate": "smp", "u_dec_ctrl.u_out_gate": "dec", "u_hclk_mux.u_cell": "hclk"}
CAPTURE = {"smp": "smp_clk", "dec": "dec_clk", "hclk": "test_clk"}
REPEATER = re.compile(r"__(clk)?(buf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER = re.compile(r"__(clk)?inv\w*_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def name_of(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.group(1), name_of(match.group(2)), match.group(3)
        pins = {pin: name_of(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        instances[name] = (master, pins)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    loads = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def forward(net):
        """Scan loads reached from a net through repeaters, with their count of inversions."""
        found, front, seen = [], [(net, 0)], set()
        while front:
            net, parity = front.pop()
            if net in seen:
                continue
            seen.add(net)
            found.append(("net", net, parity))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if pin == "SCD" and "__sdf" in master:
                    found.append(("flop", name, parity))
                elif name.startswith("scan_out_gate_"):
                    found.append(("gate", name, parity))
                elif REPEATER.search(master) or INVERTER.search(master):
                    step = 1 if INVERTER.search(master) else 0
                    output = pins.get("X", pins.get("Y"))
                    if output:
                        front.append((output, (parity + step) % 2))
        return found

    def domain_of(name):
        net = instances[name][1].get("CLK")
        for _ in range(40):
            if net not in drivers:
                return f"port {net}"
            driver, pin = drivers[net]
            if driver in ROOTS:
                return ROOTS[driver]
            master, pins = instances[driver]
            if "clkp" in master:
                net = pins.get("CLK")
            elif REPEATER.search(master) or INVERTER.search(master):
                net = pins.get("A")
            else:
                return f"cell {driver}"
        return "too deep"

    faults = []
    chains = []
    with open(arguments.chains) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                if len(words) != 8:
                    faults.append(f"chain line with {len(words)} fields: {line.strip()}")
                    continue
                chains.append({"header": words, "flops": []})
            elif chains and len(words) == 2:
                chains[-1]["flops"].append(words)
            else:
                faults.append(f"unread line: {line.strip()}")

    listed = {}
    for chain in chains:
        _, index, domain, scan_in, scan_out, length, shift_clock, capture_clock = chain["header"]
        flops = chain["flops"]
        if int(length) != len(flops):
            faults.append(f"chain {index}: length {length}, {len(flops)} flops listed")
        if len(flops) > MAX_LENGTH:
            faults.append(f"chain {index}: {len(flops)} flops, over {MAX_LENGTH}")
        if shift_clock != "test_clk" or capture_clock != CAPTURE.get(domain):
            faults.append(f"chain {index}: clocks {shift_clock} and {capture_clock} for domain {domain}")
        for name, edge in flops:
            if name in listed:
                faults.append(f"{name} in chains {listed[name]} and {index}")
            listed[name] = index
            if name not in instances:
                faults.append(f"chain {index}: {name} is not in the netlist")
                continue
            master = instances[name][0]
            if "__sdf" not in master:
                faults.append(f"chain {index}: {name} is a {master}, no scan flop")
            if edge != ("fall" if re.search(r"n_\d+$", master) else "rise"):
                faults.append(f"chain {index}: {name} is a {master}, not a {edge} edge flop")
            if domain_of(name) != domain:
                faults.append(f"chain {index}: {name} is clocked from {domain_of(name)}, not {domain}")

        # connection in the listed order
        net = scan_in
        for position, (name, _) in enumerate(flops + [("scan_out_gate", "")]):
            reached = [item for item in forward(net) if item[0] in ("flop", "gate")]
            if len(reached) != 1 or reached[0][2] != 0:
                faults.append(f"chain {index}: after {position} flops the scan path reaches {reached}")
                break
            kind, reached_name, _ = reached[0]
            if kind == "gate":
                if position != len(flops):
                    faults.append(f"chain {index}: reaches {reached_name} after {position} of {len(flops)} flops")
                    break
                ports = [item[1] for item in forward(instances[reached_name][1].get("X")) if item[0] == "net"]
                if scan_out not in ports:
                    faults.append(f"chain {index}: {reached_name} does not reach {scan_out}")
                break
            if reached_name != name:
                faults.append(f"chain {index}: place {position} is {reached_name} in the netlist, {name} in the list")
                break
            net = instances[name][1].get("Q")

    scan_flops = {name for name, (master, _) in instances.items() if "__sdf" in master}
    for name in sorted(scan_flops - set(listed))[:10]:
        faults.append(f"scan flop {name} is in no chain")

    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    if faults:
        print(f"check_chains {arguments.chains}: FAIL, {len(faults)} faults")
        sys.exit(1)
    lengths = " ".join(chain["header"][5] for chain in chains)
    print(f"check_chains {arguments.chains}: PASS, {len(chains)} chains ({lengths}), {len(listed)} flops of "
          f"{len(scan_flops)} scan flops in the netlist, connected in order")


main()
