#!/usr/bin/env python3
"""Coupling capacitance of the functional clock nets, from a SPEF file."""

import argparse
import re
import sys

HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
FARADS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


class SpefError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def number(text, line_number):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"line {line_number}: '{text}' is not a number")


def read_spef(path, wanted):
    """Total and coupling capacitance, in fF, of each net in wanted (plain names)."""
    names = {}
    scale = None
    section = "header"
    net = None
    figures = {}
    with open(path) as spef:
        for line_number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]

            # header and name map
            if key in HEADER and section == "header":
                if key == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in FARADS:
                        raise SpefError(f"line {line_number}: capacitance unit not understood")
                    scale = number(fields[1], line_number) * FARADS[fields[2].upper()]
                continue
            if key == "*NAME_MAP" and section == "header":
                section = "names"
                continue
            if key == "*PORTS" and section in ("header", "names"):
                section = "ports"
                continue
            if section == "names" and len(fields) == 2 and re.fullmatch(r"\*\d+", key):
                names[key] = fields[1]
                continue
            if section == "ports" and not key.startswith("*") and len(fields) >= 2:
                continue

            # one net: *D_NET, *CONN, *CAP, *RES, *END
            if key == "*D_NET" and section in ("header", "names", "ports", "end"):
                if len(fields) != 3:
                    raise SpefError(f"line {line_number}: *D_NET not understood")
                if scale is None:
                    raise SpefError("no *C_UNIT before the first net")
                name = plain(names.get(fields[1], fields[1]))
                net = {"token": fields[1], "total": number(fields[2], line_number) * scale,
                       "pins": set(), "sum": 0.0, "coupling": 0.0, "line": line_number}
                if name in wanted:
                    if name in figures:
                        raise SpefError(f"line {line_number}: net {name} appears twice")
                    figures[name] = net
                section = "net"
                continue
            if key == "*CONN" and section == "net":
                section = "conn"
                continue
            if key in ("*P", "*I") and section == "conn" and len(fields) >= 3:
                net["pins"].add(fields[1])
                continue
            if key == "*CAP" and section == "conn":
                section = "cap"
                continue
            if section == "cap" and key.isdigit() and len(fields) in (3, 4):
                value = number(fields[-1], line_number) * scale
                net["sum"] += value
                if len(fields) == 4:
                    own = [node in net["pins"] or node.split(":")[0] == net["token"] for node in fields[1:3]]
                    if not any(own):
                        raise SpefError(f"line {line_number}: coupling capacitor with no node on its net")
                    if not all(own):
                        net["coupling"] += value
                continue
            if key == "*RES" and section == "cap":
                section = "res"
                continue
            if section == "res" and key.isdigit() and len(fields) == 4:
                continue
            if key == "*END" and section in ("cap", "res"):
                if abs(net["sum"] - net["total"]) > max(1e-3, 1e-3 * net["total"]):
                    raise SpefError(f"net at line {net['line']}: capacitors add to {net['sum']:.4f} fF, "
                                    f"*D_NET gives {net['total']:.4f} fF")
                section = "end"
                net = None
                continue
            raise SpefError(f"line {line_number}: not understood in {section}: {line.strip()[:80]}")
    if section not in ("end",):
        raise SpefError(f"file ends in {section}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets", help="clock net list: domain, net, driver and cell on each line")
    parser.add_argument("--corner", default="")
    arguments = parser.parse_args()
    label = f"clock coupling {arguments.corner}".rstrip()

    clock_nets = {}
    try:
        with open(arguments.nets) as listing:
            lines = listing.readlines()
    except OSError as error:
        print(f"{label}: FAIL, no clock net list ({error})")
        return 1
    for line_number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4:
            print(f"{label}: FAIL, {arguments.nets} line {line_number} not understood")
            return 1
        domain, net, driver, cell = fields
        clock_nets[plain(net)] = (domain, plain(driver), cell)
    if not clock_nets:
        print(f"{label}: FAIL, no clock net in {arguments.nets}")
        return 1

    try:
        figures = read_spef(arguments.spef, set(clock_nets))
    except (OSError, SpefError) as error:
        print(f"{label}: FAIL, {arguments.spef}: {error}")
        return 1
    missing = sorted(set(clock_nets) - set(figures))
    if missing:
        print(f"{label}: FAIL, {len(missing)} clock nets not in {arguments.spef}, first {missing[0]}")
        return 1

    if any(figures[net]["total"] <= 0 for net in clock_nets):
        print(f"{label}: FAIL, a clock net has no capacitance in {arguments.spef}")
        return 1

    rows = []
    for net, (domain, driver, cell) in clock_nets.items():
        total = figures[net]["total"]
        coupling = figures[net]["coupling"]
        share = 100.0 * coupling / total if total > 0 else 0.0
        rows.append((share, net, domain, driver, cell, total, coupling))
    rows.sort(key=lambda row: (-row[0], row[1]))

    print(f"Clock net coupling, func trees, corner {arguments.corner}")
    print(f"parasitics {arguments.spef}")
    print(f"clock nets {arguments.nets} ({len(rows)} nets with loads)")
    print("Total is the net's capacitance on its *D_NET line, wire only, without pin loads.")
    print("Coupling is the sum of the *CAP entries between a node of the net and a node of another net.")
    print("No crosstalk delay analysis is made; these are capacitances only.")
    print()
    net_width = max(len(row[1]) for row in rows)
    driver_width = max(len(row[3]) for row in rows)
    print(f"{'net':<{net_width}} {'domain':<12} {'driver':<{driver_width}} {'cell':<16} "
          f"{'total_fF':>9} {'coupling_fF':>11} {'share_%':>7}")
    for share, net, domain, driver, cell, total, coupling in rows:
        print(f"{net:<{net_width}} {domain:<12} {driver:<{driver_width}} {cell:<16} {total:9.1f} {coupling:11.1f} {share:7.1f}")
    blank = " " * (net_width + driver_width + 31)
    total = sum(row[5] for row in rows)
    coupling = sum(row[6] for row in rows)
    for domain in sorted({row[2] for row in rows}):
        chosen = [row for row in rows if row[2] == domain]
        domain_total = sum(row[5] for row in chosen)
        domain_coupling = sum(row[6] for row in chosen)
        print(f"{('total ' + domain):<{len(blank)}} {domain_total:9.1f} {domain_coupling:11.1f} "
              f"{100.0 * domain_coupling / domain_total:7.1f}")
    print(f"{'total':<{len(blank)}} {total:9.1f} {coupling:11.1f} {100.0 * coupling / total:7.1f}")
    print()
    print(f"{label}: {len(rows)} nets, coupling {coupling:.1f} of {total:.1f} fF ({100.0 * coupling / total:.1f}%), "
          f"no crosstalk delay analysis")
    return 0


if __name__ == "__main__":
    sys.exit(main())
