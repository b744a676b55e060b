#!/usr/bin/env python3
"""Drop-in comparison of two DEFs of the block: outline, rows, pins, macros and supply pins."""

import argparse
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def transform(orient, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return y, x
    if orient == "FE":
        return -y, -x
    raise DefError("orientation %s not understood" % orient)


def block_masters(lef_paths):
    masters = set()
    for path in lef_paths:
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    current = words[1]
                elif len(words) >= 2 and words[0] == "CLASS" and current and words[1] == "BLOCK":
                    masters.add(current)
                elif len(words) >= 2 and words[0] == "END" and words[1] == current:
                    current = None
    if not masters:
        raise DefError("no CLASS BLOCK macro in %s" % " ".join(lef_paths))
    return masters


def statements(lines):
    """Join a section's lines into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if "".join(text).strip():
        raise DefError("section ends inside a statement: %s" % " ".join(text)[:120])


def parse_pin(statement, scale):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError("pin statement not understood: %s" % statement[:120])
    pin = {"name": tokens[1], "net": None, "special": False, "direction": None, "use": None, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token == "NET":
            pin["net"] = tokens[index + 1]
            index += 2
        elif token == "SPECIAL":
            pin["special"] = True
            index += 1
        elif token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index += 2
        elif token == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif token == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            index += 1
        elif token == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index + 1]
            index += 2
            if tokens[index] == "MASK" or tokens[index] == "SPACING" or tokens[index] == "DESIGNRULEWIDTH":
                index += 2
            if tokens[index] != "(" or tokens[index + 4] != "(":
                raise DefError("pin %s: layer shape not understood" % pin["name"])
            x0, y0 = int(tokens[index + 1]), int(tokens[index + 2])
            x1, y1 = int(tokens[index + 5]), int(tokens[index + 6])
            port["shapes"].append((layer, x0, y0, x1, y1))
            index += 8
        elif token in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTATIONS:
                raise DefError("pin %s: placement not understood" % pin["name"])
            port["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            index += 6
        elif token == ";":
            index += 1
        else:
            raise DefError("pin %s: keyword %s not understood" % (pin["name"], token))
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise DefError("pin %s has a port without placement" % pin["name"])
        px, py, orient = port["place"]
        if not port["shapes"]:
            raise DefError("pin %s has a port without shapes" % pin["name"])
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = transform(orient, x0, y0)
            bx, by = transform(orient, x1, y1)
            shapes.append((layer, scale(px + min(ax, bx)), scale(py + min(ay, by)),
                           scale(px + max(ax, bx)), scale(py + max(ay, by))))
    if not shapes:
        raise DefError("pin %s has no shape" % pin["name"])
    pin["shapes"] = sorted(shapes)
    pin["places"] = [(scale(p["place"][0]), scale(p["place"][1]), p["place"][2]) for p in pin["ports"]]
    return pin


def read_def(path, masters):
    data = {"path": path, "dbu": None, "die": None, "rows": [], "pins": {}, "macros": {}, "special_nets": {}}
    section = None
    section_lines = []
    expected = {}
    scale = None
    component = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    data["dbu"] = int(stripped.split()[3])
                    dbu = data["dbu"]
                    scale = lambda value: value * 10000 // dbu
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(v) for v in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4 or scale is None:
                        raise DefError("DIEAREA is not a rectangle given after UNITS: %s" % stripped)
                    data["die"] = tuple(scale(v) for v in numbers)
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        raise DefError("ROW not understood: %s" % stripped)
                    data["rows"].append((words[2], scale(int(words[3])), scale(int(words[4])), words[5],
                                         int(words[7]), int(words[9]), scale(int(words[11])), scale(int(words[12]))))
                elif stripped.split(" ")[0] in ("PINS", "COMPONENTS", "SPECIALNETS") and stripped.endswith(";"):
                    section = stripped.split()[0]
                    expected[section] = int(stripped.split()[1])
                    section_lines = []
                    count = 0
                continue
            if stripped == "END " + section:
                if section == "PINS":
                    for statement in statements(section_lines):
                        pin = parse_pin(statement, scale)
                        if pin["name"] in data["pins"]:
                            raise DefError("pin %s given twice" % pin["name"])
                        data["pins"][pin["name"]] = pin
                    if len(data["pins"]) != expected["PINS"]:
                        raise DefError("PINS gives %d pins and holds %d" % (expected["PINS"], len(data["pins"])))
                elif section == "COMPONENTS":
                    if count != expected["COMPONENTS"]:
                        raise DefError("COMPONENTS gives %d and holds %d" % (expected["COMPONENTS"], count))
                elif section == "SPECIALNETS":
                    if len(data["special_nets"]) != expected["SPECIALNETS"]:
                        raise DefError("SPECIALNETS gives %d and holds %d" % (expected["SPECIALNETS"], len(data["special_nets"])))
                data.setdefault("sections", set()).add(section)
                section = None
                continue
            if section == "PINS":
                section_lines.append(stripped)
            elif section == "COMPONENTS":
                if stripped.startswith("- "):
                    component = [stripped]
                elif component:
                    component.append(stripped)
                else:
                    raise DefError("COMPONENTS line not understood: %s" % stripped[:120])
                if stripped.endswith(";"):
                    count += 1
                    words = " ".join(component).split()
                    component = []
                    if words[2] not in masters:
                        continue
                    text = " ".join(words)
                    found = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if not found or found.group(4) not in ORIENTATIONS:
                        raise DefError("macro %s has no placement" % words[1])
                    data["macros"][words[1]] = (words[2], scale(int(found.group(2))), scale(int(found.group(3))), found.group(4))
            elif section == "SPECIALNETS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    data["special_nets"][words[1]] = sorted(re.findall(r"\( PIN (\S+) \)", stripped))
    for name in ("PINS", "COMPONENTS", "SPECIALNETS"):
        if name not in data.get("sections", set()):
            raise DefError("no complete %s section" % name)
    if data["dbu"] is None or data["die"] is None:
        raise DefError("no UNITS or DIEAREA statement")
    if not data["rows"]:
        raise DefError("no ROW statement")
    return data


def micron(value):
    return "%.4f" % (value / 10000.0)


def box(values):
    return "(%s %s) (%s %s)" % tuple(micron(v) for v in values)


def edge_of(pin, die):
    x0 = min(s[1] for s in pin["shapes"])
    y0 = min(s[2] for s in pin["shapes"])
    x1 = max(s[3] for s in pin["shapes"])
    y1 = max(s[4] for s in pin["shapes"])
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    edge = min(distances, key=distances.get)
    along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
    return edge, along


def supply_pin(pin):
    return pin["special"] or pin["use"] in ("POWER", "GROUND")


def compare(reference, candidate, supplies):
    differences = []
    compared = 0

    def differ(item, ref_value, cand_value):
        differences.append("DIFF %s: reference %s, candidate %s" % (item, ref_value, cand_value))

    # outline
    compared += 1
    if reference["die"] != candidate["die"]:
        differ("die area", box(reference["die"]), box(candidate["die"]))

    def row_extent(rows):
        return (min(r[1] for r in rows), min(r[2] for r in rows),
                max(r[1] + r[4] * r[6] for r in rows), max(r[2] for r in rows))
    compared += 1
    if row_extent(reference["rows"]) != row_extent(candidate["rows"]):
        differ("core area (rows' origins, lower left to last row's origin and end)",
               box(row_extent(reference["rows"])), box(row_extent(candidate["rows"])))
    compared += 1
    ref_rows = sorted(reference["rows"])
    cand_rows = sorted(candidate["rows"])
    if ref_rows != cand_rows:
        only_ref = [r for r in ref_rows if r not in set(cand_rows)]
        only_cand = [r for r in cand_rows if r not in set(ref_rows)]
        differ("rows (site, origin, orientation, count, step)", "%d rows, %d not in the candidate, first %s" %
               (len(ref_rows), len(only_ref), only_ref[:1]),
               "%d rows, %d not in the reference, first %s" % (len(cand_rows), len(only_cand), only_cand[:1]))

    # pins
    ref_pins = reference["pins"]
    cand_pins = candidate["pins"]
    for name in sorted(set(ref_pins) - set(cand_pins)):
        differ("pin %s" % name, "present", "missing")
    for name in sorted(set(cand_pins) - set(ref_pins)):
        differ("pin %s" % name, "missing", "present")
    for name in sorted(set(ref_pins) & set(cand_pins)):
        ref_pin = ref_pins[name]
        cand_pin = cand_pins[name]
        compared += 1
        for key in ("net", "special", "direction", "use"):
            if ref_pin[key] != cand_pin[key]:
                differ("pin %s %s" % (name, key), ref_pin[key], cand_pin[key])
        ref_layers = sorted(set(s[0] for s in ref_pin["shapes"]))
        cand_layers = sorted(set(s[0] for s in cand_pin["shapes"]))
        if ref_layers != cand_layers:
            differ("pin %s layer" % name, " ".join(ref_layers), " ".join(cand_layers))
        if [p[:2] for p in ref_pin["places"]] != [p[:2] for p in cand_pin["places"]]:
            differ("pin %s position" % name,
                   " ".join("(%s %s)" % (micron(p[0]), micron(p[1])) for p in ref_pin["places"]),
                   " ".join("(%s %s)" % (micron(p[0]), micron(p[1])) for p in cand_pin["places"]))
        if ref_pin["shapes"] != cand_pin["shapes"]:
            only_ref = [s for s in ref_pin["shapes"] if s not in cand_pin["shapes"]]
            only_cand = [s for s in cand_pin["shapes"] if s not in ref_pin["shapes"]]
            differ("pin %s shapes" % name,
                   "%d shapes, %d not in the candidate, first %s" % (len(ref_pin["shapes"]), len(only_ref),
                                                                    only_ref[0][0] + " " + box(only_ref[0][1:]) if only_ref else "none"),
                   "%d shapes, %d not in the reference, first %s" % (len(cand_pin["shapes"]), len(only_cand),
                                                                    only_cand[0][0] + " " + box(only_cand[0][1:]) if only_cand else "none"))

    # order along each edge, signal pins only
    def edges(data):
        found = {}
        for pin in data["pins"].values():
            if supply_pin(pin):
                continue
            edge, along = edge_of(pin, data["die"])
            found.setdefault(edge, []).append((along, pin["name"]))
        return {edge: [name for along, name in sorted(pins)] for edge, pins in found.items()}
    ref_edges = edges(reference)
    cand_edges = edges(candidate)
    for edge in ("north", "east", "south", "west"):
        ref_order = ref_edges.get(edge, [])
        cand_order = cand_edges.get(edge, [])
        compared += 1
        if ref_order == cand_order:
            continue
        if len(ref_order) != len(cand_order):
            differ("%s edge pin count" % edge, len(ref_order), len(cand_order))
        shown = 0
        for index in range(max(len(ref_order), len(cand_order))):
            ref_name = ref_order[index] if index < len(ref_order) else "none"
            cand_name = cand_order[index] if index < len(cand_order) else "none"
            if ref_name != cand_name:
                shown += 1
                if shown <= 40:
                    differ("%s edge pin order, place %d" % (edge, index + 1), ref_name, cand_name)
        if shown > 40:
            differences.append("DIFF %s edge pin order: %d more places differ" % (edge, shown - 40))

    # supply pins
    for net in supplies:
        for data, label in ((reference, "reference"), (candidate, "candidate")):
            if not any(pin["net"] == net and supply_pin(pin) for pin in data["pins"].values()):
                differences.append("DIFF supply pin of %s: none in the %s" % (net, label))
            if net not in data["special_nets"]:
                differences.append("DIFF special net %s: none in the %s" % (net, label))
        compared += 1
    compared += 1
    if reference["special_nets"] != candidate["special_nets"]:
        differ("special nets and their pins", reference["special_nets"], candidate["special_nets"])

    # macros
    if not reference["macros"]:
        differences.append("DIFF macros: no block instance in the reference")
    for name in sorted(set(reference["macros"]) - set(candidate["macros"])):
        differ("macro %s" % name, "present", "missing")
    for name in sorted(set(candidate["macros"]) - set(reference["macros"])):
        differ("macro %s" % name, "missing", "present")
    for name in sorted(set(reference["macros"]) & set(candidate["macros"])):
        compared += 1
        ref_master, ref_x, ref_y, ref_orient = reference["macros"][name]
        cand_master, cand_x, cand_y, cand_orient = candidate["macros"][name]
        if ref_master != cand_master:
            differ("macro %s master" % name, ref_master, cand_master)
        if (ref_x, ref_y) != (cand_x, cand_y):
            differ("macro %s position" % name, "(%s %s)" % (micron(ref_x), micron(ref_y)),
                   "(%s %s)" % (micron(cand_x), micron(cand_y)))
        if ref_orient != cand_orient:
            differ("macro %s orientation" % name, ref_orient, cand_orient)
    return compared, differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the block macros (CLASS BLOCK)")
    parser.add_argument("--supply", action="append", default=None, help="supply net whose pins must match")
    args = parser.parse_args()
    supplies = args.supply or ["VPWR", "VGND"]
    try:
        masters = block_masters(args.lef)
        reference = read_def(args.reference, masters)
        candidate = read_def(args.candidate, masters)
    except (OSError, DefError, ValueError, IndexError) as error:
        print("dropin: FAIL, cannot read the inputs: %s" % error)
        return 1
    compared, differences = compare(reference, candidate, supplies)
    for line in differences:
        print(line)
    print("dropin: %d pins, %d macros, %d rows, supplies %s in the reference" %
          (len(reference["pins"]), len(reference["macros"]), len(reference["rows"]), " ".join(supplies)))
    verdict = "FAIL" if differences else "PASS"
    print("dropin: %s, %d items compared, %d differences, %s against %s" %
          (verdict, compared, len(differences), args.candidate, args.reference))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
