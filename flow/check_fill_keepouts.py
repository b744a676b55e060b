#!/usr/bin/env python3
"""Holds the fill of a final GDS clear of the net classes' keep-outs."""

import argparse
import sys

import klayout.db as db

FILL = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("keepouts", help="lines 'LAYER CLASS x0 y0 x1 y1' in database units")
    arguments = parser.parse_args()
    boxes = {name: {} for name in FILL}
    with open(arguments.keepouts) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6 or words[0] not in FILL:
                print(f"fill keep-outs: FAIL, {arguments.keepouts}:{number} not understood: {line.strip()}")
                return 1
            boxes[words[0]].setdefault(words[1], []).append(db.Box(*(int(word) for word in words[2:])))
    if not any(boxes.values()):
        print(f"fill keep-outs: FAIL, no keep-out in {arguments.keepouts}")
        return 1
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cells()[0]
    failures = 0
    total = 0
    for name, pair in FILL.items():
        index = layout.find_layer(db.LayerInfo(*pair))
        fill = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        total += fill.count()
        # One boolean a layer: a square and a keep-out that only touch share
        # no area. The classes are named only when the layer fails.
        keep = db.Region([box for listed in boxes[name].values() for box in listed])
        inside = fill & keep
        print(f"fill keep-outs: {name}: {fill.count()} fill shapes, {keep.count()} keep-outs, "
              f"{inside.area() * layout.dbu ** 2:.3f} um2 of fill inside")
        if inside.is_empty():
            continue
        failures += 1
        for label, listed in sorted(boxes[name].items()):
            hit = fill & db.Region(listed)
            if not hit.is_empty():
                first = hit.bbox()
                print(f"fill keep-outs: FAIL, {name} {label}, {hit.area() * layout.dbu ** 2:.3f} um2 inside, "
                      f"first near ({first.left * layout.dbu:.3f}, {first.bottom * layout.dbu:.3f})")
    if total == 0:
        print("fill keep-outs: FAIL, no fill in the GDS")
        failures += 1
    print(f"fill keep-outs: {'PASS' if failures == 0 else 'FAIL'}, {total} fill shapes against {arguments.keepouts}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
