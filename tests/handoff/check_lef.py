#!/usr/bin/env python3
"""Read-back of the block's LEF against the pin order and the die."""

import argparse
import re
import sys

SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}


def expand(word):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def read_pin_order(path):
    edges = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            edge = words[0]
            edges.setdefault(edge, []).extend(port for word in words[2:] for port in expand(word))
    return edges


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": None, "rects": []}
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["rects"].append((layer, *map(float, words[1:5])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("pin_order")
    parser.add_argument("--design", default="ppmr_rx")
    parser.add_argument("--die", nargs=2, type=float, required=True, help="width and height in um")
    arguments = parser.parse_args()

    faults = []
    macro, size, pins = read_lef(arguments.lef)
    if macro != arguments.design:
        faults.append(f"macro {macro}, not {arguments.design}")
    if size is None or any(abs(a - b) > 1e-3 for a, b in zip(size, arguments.die)):
        faults.append(f"size {size}, the die is {tuple(arguments.die)}")
    width, height = size or arguments.die

    edges = read_pin_order(arguments.pin_order)
    ordered = [port for ports in edges.values() for port in ports]
    signals = {name for name in pins if name not in SUPPLIES}
    for name in sorted(set(ordered) - signals):
        faults.append(f"{name} is in the pin order but not in the LEF")
    for name in sorted(signals - set(ordered)):
        faults.append(f"{name} is in the LEF but not in the pin order")

    # Signal pins lie on met1 to met4 and touch their edge, in the order given:
    # west to east on the north edge, north to south on the west edge.
    touches = {
        "north": lambda rect: abs(rect[4] - height) < 1e-3,
        "south": lambda rect: abs(rect[2]) < 1e-3,
        "west": lambda rect: abs(rect[1]) < 1e-3,
        "east": lambda rect: abs(rect[3] - width) < 1e-3,
    }
    places = {}
    for edge, ports in edges.items():
        if edge not in touches:
            faults.append(f"unknown edge {edge} in the pin order")
            continue
        for port in ports:
            rects = pins.get(port, {}).get("rects", [])
            if not rects:
                continue
            layers = {rect[0] for rect in rects}
            if not layers <= SIGNAL_LAYERS:
                faults.append(f"{port} on {sorted(layers)}, outside met1 to met4")
            if not any(touches[edge](rect) for rect in rects):
                faults.append(f"{port} does not touch the {edge} edge")
            x = sum((rect[1] + rect[3]) / 2 for rect in rects) / len(rects)
            y = sum((rect[2] + rect[4]) / 2 for rect in rects) / len(rects)
            places[port] = (x, y)
        present = [port for port in ports if port in places]
        along = {"north": lambda port: places[port][0], "south": lambda port: places[port][0],
                 "west": lambda port: -places[port][1], "east": lambda port: -places[port][1]}[edge]
        placed = sorted(present, key=along)
        if placed != present:
            first = next(index for index, (a, b) in enumerate(zip(placed, present)) if a != b)
            faults.append(f"{edge} edge out of order at place {first}: {placed[first]} where the pin order has {present[first]}")

    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            faults.append(f"{name} has USE {pin['use']}, not {use}")
        layers = {rect[0] for rect in pin["rects"]}
        if layers != {"met5"}:
            faults.append(f"{name} on {sorted(layers)}, not met5 alone")

    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    if faults:
        print(f"check_lef {arguments.lef}: FAIL, {len(faults)} faults")
        sys.exit(1)
    supplies = {name: len(pins[name]["rects"]) for name in SUPPLIES}
    counts = ", ".join(f"{len(ports)} {edge}" for edge, ports in edges.items())
    print(f"check_lef {arguments.lef}: PASS, {len(signals)} signal pins in order ({counts}), "
          f"VPWR {supplies['VPWR']} and VGND {supplies['VGND']} met5 straps")


main()
