#!/usr/bin/env python3
"""Hand-off GDS: the final layout with each pin shape also drawn on its metal layer."""

# The streamed layout has the block's pins on the pin datatype alone, and a
# parent's wire that ends on a pin then has no metal to join. Each pin shape
# is copied to the drawing datatype of its layer.

import argparse

import klayout.db as db

PIN_LAYERS = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
PIN, DRAWING = 16, 20

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--design", default="ppmr_rx")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.cell(arguments.design)
copied = 0
for number, name in PIN_LAYERS.items():
    pin = layout.find_layer(number, PIN)
    if pin is None:
        continue
    drawing = layout.layer(number, DRAWING)
    for shape in top.shapes(pin).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape.polygon)
            copied += 1
layout.write(arguments.target)
print(f"handoff_gds {arguments.target}: {copied} pin shapes drawn on their metal layers")
