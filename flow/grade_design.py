#!/usr/bin/env python3
"""Design description of a speed grade, generated from another release's."""

import argparse
import json

# one symbol is 16 slots and 4 guard slots, one slot a cycle of smp_clk
CYCLES_PER_SYMBOL = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design description of the release that the grade reuses")
    parser.add_argument("output")
    parser.add_argument("--clock", default="smp_clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", nargs="+", help="the grade's functional constraints, in place of the source's")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    # The bench takes the first clock's period as +period_ns, and the symbol
    # rate that it prints follows that period.
    first = design["clocks"][0]
    if first["port"] != args.clock:
        raise SystemExit(f"{args.source}: the first clock is {first['port']}, so the bench would not run {args.clock} at the grade's period")
    first["period_ns"] = args.period_ns
    first["target_ns"] = args.period_ns

    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    if design["goal"]["figure"] != "bench_msymbols_per_s":
        raise SystemExit(f"{args.source}: the goal is {design['goal']['figure']}, not the symbol rate")
    design["goal"]["claimed"] = round(1000.0 / (CYCLES_PER_SYMBOL * args.period_ns), 3)

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
