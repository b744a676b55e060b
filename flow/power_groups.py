#!/usr/bin/env python3
"""Power of a sign-off run by group, and each SRAM port's select rate."""

import argparse
import json
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
GATES = ("sdlclkp", "dlclkp")
SEQUENTIAL = re.compile(r"__(s?df|s?dl|dlrt|dlxt|edf)")


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(name, cell):
    if cell == SRAM:
        return None
    if name.startswith(("clock_", "antload")) or any(f"__{gate}" in cell for gate in GATES):
        return "clock tree cells and wires"
    if SEQUENTIAL.search(cell):
        return "registers"
    return "other logic"


def read_instances(path):
    groups = {}
    sram = {"clock": 0.0, "other": 0.0, "count": 0}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            # Clock pins hold all of the SRAM view's internal power.
            if cell == SRAM:
                sram["clock"] += internal
                sram["other"] += switching + leakage
                sram["count"] += 1
                continue
            group = group_of(name, cell)
            groups[group] = groups.get(group, 0.0) + total
    if sram["count"] == 0:
        fail(f"{path}: no {SRAM} instance")
    return groups, sram


def read_selects(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.u_macro\.(csb[01])\)" \{(\S+) (\S+)\}$')
    with open(path) as activity:
        for line in activity:
            match = pattern.match(line.strip())
            if match:
                instance = match.group(1).replace("\\", "")
                rates[(instance, match.group(2))] = 1.0 - float(match.group(4))
    if len(rates) != 14:
        fail(f"{path}: {len(rates)} SRAM chip selects found, 14 expected")
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder of one configuration")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.signoff}/report.json"))
        figures = report["checks"]["power"]["figures"]
        total = figures["power_mw"]["value"]
        macro = figures["macro_power_mw"]["value"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{args.signoff}/report.json: no power figures ({error})")
    groups, sram = read_instances(f"{args.signoff}/power/instances.tsv")
    rates = read_selects(f"{args.signoff}/activity/activity.tcl")

    # power.macro_mw is added by sign-off to each macro, outside the table
    stated = macro - 1e3 * (sram["clock"] + sram["other"])
    rows = [
        ("SRAM clock pins", 1e3 * sram["clock"]),
        ("SRAM other pins and leakage", 1e3 * sram["other"]),
        ("SRAM stated power (power.macro_mw)", stated),
    ]
    for name in ("clock tree cells and wires", "registers", "other logic"):
        rows.append((name, 1e3 * groups.get(name, 0.0)))
    counted = sum(value for _, value in rows)
    if abs(counted - total) > 0.01 * total:
        fail(f"groups add up to {counted:.2f} mW, sign-off's total is {total:.2f} mW")

    print(f"power by group {args.label}".rstrip())
    for name, value in rows:
        print(f"  {name:38s} {value:8.2f} mW {100 * value / total:5.1f} %")
    print(f"  {'total':38s} {total:8.2f} mW")
    print("select rate per SRAM port (share of the run with the chip select low)")
    for (instance, pin), rate in sorted(rates.items()):
        print(f"  {instance:32s} {pin}  {rate:.4f}")


if __name__ == "__main__":
    main()
