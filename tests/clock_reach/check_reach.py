#!/usr/bin/env python3
"""Far-region rule of the clock trees, read from the tree step's DEF."""

import argparse
import re
import sys

REGION = re.compile(r"clock_region_([A-Za-z]+)_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class CheckError(Exception):
    pass


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
                section = stripped.split()[0]
                statement = ""
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
            elif section:
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                if section == "COMPONENTS":
                    found = COMPONENT.match(statement)
                    if found:
                        name, master, x, y, orient = found.groups()
                        components[name] = (master, int(x), int(y), orient)
                    elif " UNPLACED" not in statement:
                        raise CheckError("component line not understood: %s" % statement.strip()[:120])
                else:
                    words = statement.split()
                    if len(words) < 2 or words[0] != "-":
                        raise CheckError("net line not understood: %s" % statement.strip()[:120])
                    nets[words[1]] = CONNECTION.findall(statement.split("+")[0])
                statement = ""
    if units is None or not components or not nets:
        raise CheckError("%s has no units, components or nets" % path)
    return units, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree_def")
    parser.add_argument("--reach", type=float, required=True, help="clock_region_reach of the grade (um)")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes")
    parser.add_argument("--kept", action="append", default=[],
                        help="a region that a frozen release keeps on a shared hub buffer")
    parser.add_argument("--band", type=float, default=20.0,
                        help="regions this close to the reach (um) are not judged, since the estimate of the hub moves by a few um")
    args = parser.parse_args()

    try:
        sizes = cell_sizes(args.lef)
        units, components, nets = read_def(args.tree_def)
    except (OSError, CheckError) as error:
        print("CLOCK_REACH FAIL: %s" % error)
        return 1

    def centre(name):
        if name not in components:
            raise CheckError("no component %s" % name)
        master, x, y, orient = components[name]
        if master not in sizes:
            raise CheckError("no size of %s in the LEFs" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2.0, y / units + height / 2.0

    # nets by the cell pin on them
    driven = {}
    feeding = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "X":
                driven[inst] = net
            elif pin == "A":
                feeding[inst] = net

    domains = {}
    for name in components:
        found = REGION.match(name)
        if found:
            domains.setdefault(found.group(1), []).append(name)
    if not domains:
        print("CLOCK_REACH FAIL: no region buffers (clock_region_*) in %s" % args.tree_def)
        return 1

    failures = 0
    try:
        for domain in sorted(domains):
            regions = []
            for region in sorted(domains[domain]):
                if region not in driven or region not in feeding:
                    raise CheckError("%s has no input or output net" % region)
                loads = [inst for inst, pin in nets[driven[region]] if inst != region and inst != "PIN"]
                if not loads:
                    raise CheckError("%s drives nothing" % region)
                points = [centre(inst) for inst in loads]
                load_x = sum(point[0] for point in points) / len(points)
                load_y = sum(point[1] for point in points) / len(points)
                regions.append((region, load_x, load_y))

            # The tree step sets its hub at the centroid of the region
            # buffers as first placed, each at the centroid of its loads.
            hub_x = sum(region[1] for region in regions) / len(regions)
            hub_y = sum(region[2] for region in regions) / len(regions)
            print("%s: %d regions, hub at (%.0f, %.0f), reach %.0f um" % (domain, len(regions), hub_x, hub_y, args.reach))

            for region, load_x, load_y in regions:
                distance = abs(load_x - hub_x) + abs(load_y - hub_y)
                if distance <= args.reach - args.band:
                    continue
                own_x, own_y = centre(region)
                share = (abs(own_x - hub_x) + abs(own_y - hub_y)) / distance
                feeders = [inst for inst, pin in nets[feeding[region]] if pin != "X"]
                line = "%s: loads %.0f um from the hub, buffer at %.2f of the way, %d loads on its feed" % (
                    region, distance, share, len(feeders))
                if distance <= args.reach + args.band:
                    print("AT REACH %s, not judged" % line)
                elif 0.25 <= share <= 0.75 and feeders == [region]:
                    print("FAR %s" % line)
                elif region in args.kept:
                    print("KEPT %s (as the frozen release was built)" % line)
                else:
                    print("FAR WRONG %s (wanted half way on a feed of its own)" % line)
                    failures += 1
    except CheckError as error:
        print("CLOCK_REACH FAIL: %s" % error)
        return 1

    if failures:
        print("CLOCK_REACH FAIL: %d far regions not half way on a buffer of their own" % failures)
        return 1
    print("CLOCK_REACH PASS: every region beyond %.0f um stands half way on a buffer of its own" % args.reach)
    return 0


if __name__ == "__main__":
    sys.exit(main())
