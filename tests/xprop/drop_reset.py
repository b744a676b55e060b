#!/usr/bin/env python3
# Copy of a netlist in which the flop that drives an output loses its reset, to see the X check fail
import argparse
import re
import sys

from netlist_graph import OUTPUT_PINS, STATE_CELL, read_netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", default="met_valid")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances, _ = read_netlist(args.netlist)
    driver = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    if net:
                        driver[net] = index

    # nearest flop with an asynchronous reset behind the port
    stack = [args.port]
    seen = set()
    victim = None
    while stack and victim is None:
        net = stack.pop(0)
        if net in seen or net not in driver:
            continue
        seen.add(net)
        cell, name, pins = instances[driver[net]]
        if STATE_CELL.match(cell):
            if "RESET_B" in pins and cell.startswith("sky130_fd_sc_hd__sdfrtp_"):
                victim = (cell, name)
            continue
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                stack.extend(n for n in nets if n)
    if victim is None:
        sys.exit(f"drop_reset: no flop with a reset found behind {args.port}")

    cell, name = victim
    plain = cell.replace("sdfrtp", "sdfxtp")
    text = open(args.netlist).read()
    header = re.compile(r"(^\s*)" + re.escape(cell) + r"(\s+" + re.escape("\\" + name) + r"\s*\()([^;]*?)\);",
                        re.MULTILINE | re.DOTALL)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_reset: instance {name} not found in the text")
    pins = re.sub(r"\s*\.RESET_B\([^)]*\),?", "", match.group(3)).rstrip().rstrip(",")
    text = text[:match.start()] + match.group(1) + plain + match.group(2) + pins + ");" + text[match.end():]
    open(args.out, "w").write(text)
    print(f"drop_reset: {name} ({cell}) behind {args.port} is now {plain}, without its reset")


if __name__ == "__main__":
    main()
