#!/usr/bin/env python3
"""Read-back of the block's GDS in KLayout: one top cell of the design's name, its bounding box the die, the
kit's device, routing and pin layers present, and every pin shape drawn on its metal layer."""

import argparse
import sys

import klayout.db as db

# sky130 layer and datatype numbers
LAYERS = {
    "nwell": (64, 20), "diff": (65, 20), "poly": (66, 20), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
    "met2.pin": (69, 16), "met3.pin": (70, 16), "met5.pin": (72, 16),
}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--design", default="ppmr_rx")
parser.add_argument("--die", nargs=4, type=float, required=True, help="x0 y0 x1 y1 in um")
arguments = parser.parse_args()

faults = []
layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.design]:
    faults.append(f"top cells {tops}, not [{arguments.design}]")
top = layout.cell(arguments.design)
if top is not None:
    box = top.dbbox()
    die = db.DBox(*arguments.die)
    if box != die:
        faults.append(f"bounding box {box}, the die is {die}")
    missing = []
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None or top.dbbox_per_layer(index).empty():
            missing.append(f"{name} {number}/{datatype}")
    if missing:
        faults.append(f"layers without shapes: {', '.join(missing)}")
    bare = 0
    for number in (68, 69, 70, 71, 72):
        pin = layout.find_layer(number, 16)
        if pin is None:
            continue
        drawing = layout.find_layer(number, 20)
        metal = db.Region(top.begin_shapes_rec(drawing)) if drawing is not None else db.Region()
        bare += (db.Region(top.shapes(pin)) - metal).count()
    if bare:
        faults.append(f"{bare} pin shapes without metal on their drawing layer")

for fault in faults:
    print(f"FAIL: {fault}")
if faults:
    print(f"check_gds {arguments.gds}: FAIL, {len(faults)} faults")
    sys.exit(1)
print(f"check_gds {arguments.gds}: PASS, top cell {arguments.design}, bounding box {top.dbbox()}, "
      f"{len(LAYERS)} layers present, {layout.cells()} cells")
