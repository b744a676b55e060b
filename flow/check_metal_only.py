#!/usr/bin/env python3
"""Holds a fill ECO's DEF to its input: every section but FILLS the same, line for line."""

import argparse
import re
import sys

FILL = re.compile(r"^\s*- LAYER (met[1-5]) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
SECTION = re.compile(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|FILLS|VIAS|BLOCKAGES|NONDEFAULTRULES|GROUPS|REGIONS|ROW|TRACKS|GCELLGRID|DIEAREA)\b")


def sections(path):
    """Lines of a DEF by section; single statements before the first section go under HEADER."""
    parts = {}
    current = "HEADER"
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit(f"metal only: FAIL, {error}")
    with handle:
        for line in handle:
            line = line.rstrip("\n")
            match = SECTION.match(line)
            if match and match.group(1) in ("ROW", "TRACKS", "GCELLGRID", "DIEAREA"):
                parts.setdefault(match.group(1), []).append(line)
                continue
            if match:
                current = match.group(1)
                parts.setdefault(current, []).append(line)
                continue
            parts.setdefault(current, []).append(line)
            if line.startswith("END ") and line.split()[1] == current:
                current = "HEADER"
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="the database's DEF before the ECO")
    parser.add_argument("after", help="its DEF after the ECO")
    arguments = parser.parse_args()
    before = sections(arguments.before)
    after = sections(arguments.after)
    failures = 0
    for name in sorted(set(before) | set(after)):
        old = before.get(name, [])
        new = after.get(name, [])
        if name == "FILLS":
            shapes = 0
            odd = []
            for line in new[1:-1]:
                match = FILL.match(line)
                if match and int(match.group(4)) - int(match.group(2)) == int(match.group(5)) - int(match.group(3)) > 0:
                    shapes += 1
                else:
                    odd.append(line.strip())
            print(f"metal only: FILLS {len(old)} lines before, {len(new)} after, {shapes} squares on met1 to met5 (may differ)")
            if shapes == 0:
                print("metal only: FAIL, the ECO's DEF has no fill")
                failures += 1
            if odd:
                print(f"metal only: FAIL, {len(odd)} fill lines are not squares on met1 to met5, first '{odd[0]}'")
                failures += 1
            continue
        if old == new:
            print(f"metal only: {name} equal, {len(old)} lines")
            continue
        failures += 1
        first = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
        print(f"metal only: FAIL, {name} differs ({len(old)} lines before, {len(new)} after), first at line {first + 1} of the section:")
        print(f"  before: {old[first] if first < len(old) else '(none)'}")
        print(f"  after:  {new[first] if first < len(new) else '(none)'}")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in before:
            print(f"metal only: FAIL, no {name} section in {arguments.before}")
            failures += 1
    print(f"metal only: {'PASS' if failures == 0 else 'FAIL'}, {arguments.after} against {arguments.before}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
