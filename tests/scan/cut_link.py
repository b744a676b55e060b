#!/usr/bin/env python3
# Copy of a scan netlist with one chain link cut, to see the shift check fail
import argparse
import re
import sys

from chains import read_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flop = read_chains(args.chains)[args.chain]["flops"][args.position]
    header = re.compile(r"^\s*sky130_\w+\s+" + re.escape("\\" + flop) + r"\s*\(")
    lines = open(args.netlist).read().split("\n")
    for number, line in enumerate(lines):
        if header.match(line):
            break
    else:
        sys.exit(f"cut_link: {flop} not found")

    # the scan data pin of that flop is tied low
    for offset in range(number, number + 12):
        if ".SCD(" in lines[offset]:
            lines[offset] = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", lines[offset])
            break
    else:
        sys.exit(f"cut_link: {flop} has no SCD pin")
    open(args.out, "w").write("\n".join(lines))
    print(f"cut_link: chain {args.chain} cut ahead of position {args.position} ({flop})")


if __name__ == "__main__":
    main()
