#!/usr/bin/env python3
"""Estimate of the switching power that a change of fill adds, net by net.

Sign-off's power run gives each instance's switching power, which is the
power of charging the net that it drives. Two of our extractions of the
layout (before and after the fill change, fill as ground) give each net's
capacitance. Each driver's switching power is scaled by its net's change
over its capacitance before; the wire capacitance alone is the base, so the
estimate is an upper bound.
"""

import argparse
import csv
import re
import sys

NAME_MAP = re.compile(r"^\*(\d+) (\S+)")


def read_spef(path):
    """Net capacitance (pF) and driving instance of each net."""
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                words = line.split()
                current = names.get(words[1], words[1]).replace("\\", "")
                nets[current] = [float(words[2]), None]
                continue
            if section == "names":
                match = NAME_MAP.match(line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
                elif line.startswith("*") and not line.startswith("*NAME"):
                    section = None
                continue
            if section == "net" and line.startswith("*I ") and line.split()[2] == "O":
                pin = line.split()[1]
                instance = pin.rsplit(":", 1)[0]
                nets[current][1] = names.get(instance, instance).replace("\\", "")
    if not nets:
        sys.exit(f"fill power: FAIL, no net in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("before", help="SPEF of the layout before, fill as ground")
    parser.add_argument("after", help="SPEF of the layout after, fill as ground")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    before = read_spef(arguments.before)
    after = read_spef(arguments.after)
    driven = {}
    for name, (capacitance, driver) in before.items():
        if driver and name in after and capacitance > 0:
            driven[driver] = (after[name][0] - capacitance) / capacitance
    switching = 0.0
    added = 0.0
    matched = 0
    with open(arguments.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power = float(row["switching_w"])
            switching += power
            name = row["instance"].replace("\\", "")
            if name in driven:
                matched += 1
                added += power * driven[name]
    if matched == 0:
        sys.exit("fill power: FAIL, no instance of the power run drives a net of the SPEF")
    added_capacitance = sum(after[name][0] - before[name][0] for name in before if name in after)
    print(f"fill power {arguments.label}: switching power {switching * 1e3:.2f} mW over {matched} drivers matched; "
          f"the fill change adds {added_capacitance:.2f} pF on our extraction and about {added * 1e3:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
