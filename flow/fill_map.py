#!/usr/bin/env python3
"""Picture of the density windows of a layout, one map a layer, as a PNG.

Each 700 um window is one block at its lower left corner's step: green in
the kit's range, red under it (darker the further under) and blue over it.
Windows under the minimum that the densest fill leaves under too are drawn
hatched. The maps stand one above the other, met1 at the top.
"""

import argparse
import json
import struct
import sys
import zlib

RANGES = {"met1": (0.35, 0.60), "met2": (0.35, 0.60), "met3": (0.35, 0.60), "met4": (0.35, 0.60), "met5": (0.45, 0.76)}
SCALE = 12
GAP = 8
# 5 x 7 digits and letters for the layer labels
GLYPHS = {
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
}


def colour(value, low, high, beyond):
    if value > high:
        return (40, 90, 220)
    if value >= low:
        return (40, 170, 70)
    shade = max(0.0, min(1.0, value / low))
    red = int(120 + 135 * shade)
    colour = (red, int(40 * shade), int(40 * shade))
    return colour if not beyond else tuple(int(part * 0.55) for part in colour)


def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(part for pixel in row for part in pixel) for row in pixels)

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("windows", help="window densities (flow/fill_density.py --windows)")
    parser.add_argument("densest", help="window densities with the densest fill of the kit's rules")
    parser.add_argument("out")
    arguments = parser.parse_args()
    with open(arguments.windows) as handle:
        windows = json.load(handle)
    with open(arguments.densest) as handle:
        densest = json.load(handle)
    columns = 1 + max(x for layer in windows.values() for x, _, _ in layer)
    rows = 1 + max(y for layer in windows.values() for _, y, _ in layer)
    label = 9 * 3
    width = label + columns * SCALE
    height = len(RANGES) * (rows * SCALE + GAP)
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for index, (layer, (low, high)) in enumerate(RANGES.items()):
        if layer not in windows or layer not in densest:
            sys.exit(f"fill map: {layer} missing")
        reach = {(x, y): value for x, y, value in densest[layer]}
        top = index * (rows * SCALE + GAP)
        for position, character in enumerate(layer):
            for row, line in enumerate(GLYPHS[character]):
                for column, bit in enumerate(line):
                    if bit == "1":
                        for dy in range(2):
                            for dx in range(1):
                                pixels[top + 4 + 2 * row + dy][2 + position * 6 + column + dx] = (0, 0, 0)
        for x, y, value in windows[layer]:
            beyond = value < low and reach[(x, y)] < low
            fill = colour(value, low, high, False)
            for dy in range(SCALE):
                for dx in range(SCALE):
                    edge = dx == SCALE - 1 or dy == SCALE - 1
                    hatch = beyond and (dx + dy) % 4 == 0
                    pixel = (255, 255, 255) if edge else ((30, 30, 30) if hatch else fill)
                    pixels[top + (rows - 1 - y) * SCALE + dy][label + x * SCALE + dx] = pixel
    png(arguments.out, width, height, pixels)


if __name__ == "__main__":
    main()
