#!/usr/bin/env python3
"""Cells and area of each unit of a flat netlist whose names begin with the unit's instance."""

import collections
import re
import sys


def areas(liberty):
    found, cell = {}, None
    for line in open(liberty):
        if match := re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line):
            cell = match[1]
        elif cell and (match := re.match(r"\s*area\s*:\s*([\d.]+)", line)):
            found.setdefault(cell, float(match[1]))
    return found


def main(netlist, *liberty):
    area = {}
    for path in liberty:
        area.update(areas(path))
    cells, used = collections.Counter(), collections.Counter()
    for master, name in re.findall(r"^\s*(sky130\w+)\s+\\?(\S+)\s*\(", open(netlist).read(), re.M):
        unit = name.split(".")[0] if "." in name else "(top)"
        if "sram" in master:
            unit += " (macro)"
        cells[unit] += 1
        used[unit] += area.get(master, 0.0)
    print(f"{'unit':32} {'cells':>7} {'area_um2':>11}")
    for unit in sorted(cells, key=lambda u: -cells[u]):
        print(f"{unit:32} {cells[unit]:7d} {used[unit]:11.1f}")
    logic = sum(n for u, n in cells.items() if not u.endswith("(macro)"))
    print(f"{'logic cells':32} {logic:7d} {sum(a for u, a in used.items() if not u.endswith('(macro)')):11.1f}")


if __name__ == "__main__":
    main(*sys.argv[1:])
