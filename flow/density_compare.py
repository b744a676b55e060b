#!/usr/bin/env python3
"""Density windows in range per layer, a layout's report against a reference's."""

import argparse
import re
import sys

ROW = re.compile(r"^(met\d)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+-[\d.]+\s+(\d+)\s+(\d+)\s")
WINDOWS = re.compile(r"^(\d+) windows of ")


def windows_in_range(path):
    total = None
    layers = {}
    with open(path) as handle:
        for line in handle:
            found = WINDOWS.match(line)
            if found:
                total = int(found.group(1))
            found = ROW.match(line)
            if found:
                layers[found.group(1)] = int(found.group(2)) + int(found.group(3))
    if total is None or not layers:
        raise ValueError("%s has no window table" % path)
    return {layer: total - outside for layer, outside in layers.items()}, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="fill_density.py report of the layout")
    parser.add_argument("reference", help="fill_density.py report of the reference layout")
    args = parser.parse_args()
    try:
        now, total = windows_in_range(args.report)
        before, reference_total = windows_in_range(args.reference)
    except (OSError, ValueError) as error:
        print("density compare: FAIL, %s" % error)
        return 1
    if total != reference_total or sorted(now) != sorted(before):
        print("density compare: FAIL, the reports have different windows or layers")
        return 1
    fewer = 0
    for layer in sorted(now):
        verdict = "PASS" if now[layer] >= before[layer] else "FAIL"
        fewer += verdict == "FAIL"
        print("%s %s: %d of %d windows in range, reference %d" % (verdict, layer, now[layer], total, before[layer]))
    print("density compare: %s, %s against %s" % ("FAIL" if fewer else "PASS", args.report, args.reference))
    return 1 if fewer else 0


if __name__ == "__main__":
    sys.exit(main())
