#!/usr/bin/env python3
"""Copy of a DEF with one planted drop-in fault."""

import argparse
import re
import sys

CASES = ("pin_moved", "pin_layer", "pins_swapped", "macro_moved", "macro_flipped", "no_pins")


def find_targets(path, macro_master):
    """Line numbers of the first two north-edge (met2) signal pins' layer and
    placement lines, and of the first macro's component line."""
    pins = []
    macro = None
    section = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle):
            stripped = line.strip()
            if stripped.startswith("PINS ") or stripped.startswith("COMPONENTS "):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "PINS":
                if stripped.startswith("- "):
                    current = {"name": stripped.split()[1], "signal": "USE SIGNAL" in stripped, "layer": None, "place": None}
                elif stripped.startswith("+ LAYER met2") and current and current["signal"] and current["layer"] is None:
                    current["layer"] = number
                elif re.match(r"\+ (FIXED|PLACED) \(", stripped) and current and current["layer"] is not None:
                    current["place"] = number
                    pins.append(current)
                    current = None
            elif section == "COMPONENTS" and macro is None and (" %s " % macro_master) in line:
                macro = number
            if len(pins) >= 2 and macro is not None:
                break
    if len(pins) < 2 or macro is None:
        raise SystemExit("make_fault: no two met2 signal pins or no %s instance in %s" % (macro_master, path))
    return pins, macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("output")
    parser.add_argument("case", choices=CASES)
    parser.add_argument("--macro-master", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    args = parser.parse_args()
    pins, macro = find_targets(args.reference, args.macro_master)
    first, second = pins[0], pins[1]
    edits = {}
    with open(args.reference) as handle:
        lines = {number: line for number, line in enumerate(handle)
                 if number in (first["layer"], first["place"], second["place"], macro)}

    def shift_x(line, offset):
        found = re.search(r"\( (-?\d+) (-?\d+) \)", line)
        return line[:found.start()] + "( %d %s )" % (int(found.group(1)) + offset, found.group(2)) + line[found.end():]

    if args.case == "pin_moved":
        edits[first["place"]] = shift_x(lines[first["place"]], 2000)
        what = "pin %s moved 2 um along the edge" % first["name"]
    elif args.case == "pin_layer":
        edits[first["layer"]] = lines[first["layer"]].replace("LAYER met2", "LAYER met4", 1)
        what = "pin %s on met4 instead of met2" % first["name"]
    elif args.case == "pins_swapped":
        edits[first["place"]] = lines[second["place"]]
        edits[second["place"]] = lines[first["place"]]
        what = "pins %s and %s swapped" % (first["name"], second["name"])
    elif args.case == "macro_moved":
        edits[macro] = shift_x(lines[macro], 10000)
        what = "macro %s moved 10 um" % lines[macro].split()[1]
    elif args.case == "macro_flipped":
        edits[macro] = re.sub(r"\) N ;", ") FS ;", lines[macro])
        if edits[macro] == lines[macro]:
            raise SystemExit("make_fault: the first macro is not placed N")
        what = "macro %s flipped to FS" % lines[macro].split()[1]
    else:
        what = "PINS section left out"
    skipping = False
    with open(args.reference) as source, open(args.output, "w") as target:
        for number, line in enumerate(source):
            if args.case == "no_pins":
                if line.startswith("PINS "):
                    skipping = True
                if skipping:
                    skipping = not line.startswith("END PINS")
                    continue
            target.write(edits.get(number, line))
    print("make_fault: %s: %s" % (args.case, what))
    return 0


if __name__ == "__main__":
    sys.exit(main())
