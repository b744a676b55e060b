#!/usr/bin/env python3
# Copy of a netlist with one SRAM port clock gate's enable changed, to see the gating check fail
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gate", required=True, help="clock gate cell instance")
    parser.add_argument("--from-gate", help="take this gate's enable net instead of tying GATE high")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    def instance(name):
        pattern = re.compile(r"^\s*sky130_fd_sc_hd__sdlclkp_\d+\s+" + re.escape("\\" + name) + r"\s*\(([^;]*?)\);",
                             re.MULTILINE | re.DOTALL)
        match = pattern.search(text)
        if not match:
            sys.exit(f"tie_gate: clock gate {name} not found in {args.netlist}")
        return match

    target = instance(args.gate)
    if args.from_gate:
        source = re.search(r"\.GATE\(\s*([^()]*?)\s*\)", instance(args.from_gate).group(1))
        if not source:
            sys.exit(f"tie_gate: {args.from_gate} has no GATE connection")
        net = source.group(1)
    else:
        net = "1'b1"
    # An escaped name ends at white space, so one is kept before the bracket.
    pins, count = re.subn(r"\.GATE\([^()]*\)", lambda match: f".GATE({net} )", target.group(1))
    if count != 1:
        sys.exit(f"tie_gate: {args.gate} has {count} GATE connections")
    text = text[:target.start(1)] + pins + text[target.end(1):]
    open(args.out, "w").write(text)
    print(f"tie_gate: GATE of {args.gate} is now {net}")


if __name__ == "__main__":
    main()
