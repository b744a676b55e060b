#!/usr/bin/env python3
"""Compare two SPEF extractions of one layout, net by net and per layer."""

import argparse
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]
HEADER_KEYS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
    "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}
UNIT_SCALE = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
MIN_LENGTH = 200.0


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Net:
    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.resistors = 0
        self.couplings = 0


def read_spef(path, wanted=None):
    """Nets of a SPEF by plain name, capacitance in fF and resistance in ohms."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = "header"
    net = None
    ended = True
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words:
                continue
            key = words[0]
            if section == "header" and key not in HEADER_KEYS and (cap_scale is None or res_scale is None):
                raise Failure(f"{where}: no *C_UNIT or *R_UNIT in the header")
            try:
                if key == "*D_NET":
                    if not ended:
                        raise Failure(f"{where}: *D_NET before *END of the previous net")
                    name = plain(names.get(words[1], words[1]))
                    net = Net(float(words[2]) * cap_scale) if wanted is None or name in wanted else None
                    if net is not None:
                        nets[name] = net
                    section = "net"
                    ended = False
                elif key == "*END":
                    ended = True
                    section = "nets"
                elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    if ended:
                        raise Failure(f"{where}: {key} outside a *D_NET")
                    section = key
                elif key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = key
                elif section == "header" and key in HEADER_KEYS:
                    if key == "*C_UNIT":
                        cap_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
                    elif key == "*R_UNIT":
                        res_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
                elif section == "*NAME_MAP" and len(words) == 2 and key.startswith("*"):
                    names[key] = words[1]
                elif section in ("*PORTS", "*POWER_NETS", "*GROUND_NETS") and ended:
                    pass
                elif section == "*CONN" and key in ("*I", "*P"):
                    pass
                elif section == "*CAP" and len(words) in (3, 4):
                    if net is not None:
                        value = float(words[-1]) * cap_scale
                        if len(words) == 3:
                            net.ground += value
                        else:
                            net.coupling += value
                            net.couplings += 1
                elif section == "*RES" and len(words) == 4:
                    if net is not None:
                        net.resistance += float(words[3]) * res_scale
                        net.resistors += 1
                elif section == "*INDUC":
                    pass
                else:
                    raise Failure(f"{where}: line not understood: {line.strip()}")
            except (ValueError, IndexError, KeyError):
                raise Failure(f"{where}: line not understood: {line.strip()}")
    if not ended:
        raise Failure(f"{path}: ends inside a *D_NET")
    if not nets and wanted is None:
        raise Failure(f"{path}: no net read")
    return nets


def read_table(path):
    """Rows of the routed-net table of flow/extraction_nets.tcl."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    rows = {}
    columns = None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if columns is None:
                columns = words
                needed = ["net", "class", "length"] + LAYERS + ["wide_" + layer for layer in LAYERS] + \
                    ["cuts_" + cut for cut in CUTS] + ["series_" + cut for cut in CUTS]
                missing = [name for name in needed if name not in columns]
                if missing:
                    raise Failure(f"{path}:{number}: no column {', '.join(missing)}")
                continue
            if len(words) != len(columns):
                raise Failure(f"{path}:{number}: {len(words)} fields where the header has {len(columns)}")
            row = dict(zip(columns, words))
            try:
                for name in columns:
                    if name not in ("net", "class", "driver", "rule"):
                        row[name] = float(row[name])
            except ValueError:
                raise Failure(f"{path}:{number}: line not understood: {line.strip()}")
            rows[plain(row["net"])] = row
    if not rows:
        raise Failure(f"{path}: no net in the table")
    return rows


def solve(matrix, vector):
    """Least squares by the normal equations, Gauss-Jordan with pivoting."""
    size = len(matrix[0])
    normal = [[sum(row[i] * row[j] for row in matrix) for j in range(size)] +
              [sum(row[i] * value for row, value in zip(matrix, vector))] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(normal[r][column]))
        if abs(normal[pivot][column]) < 1e-12:
            return None
        normal[column], normal[pivot] = normal[pivot], normal[column]
        for row in range(size):
            if row != column:
                factor = normal[row][column] / normal[column][column]
                normal[row] = [a - factor * b for a, b in zip(normal[row], normal[column])]
    return [normal[i][size] / normal[i][i] for i in range(size)]


def wire_columns(row):
    """Narrow and wide length of each layer, in um."""
    columns = {}
    for layer in LAYERS:
        wide = row["wide_" + layer]
        columns[layer] = row[layer] - wide
        columns[layer + " wide"] = wide
    return columns


def fit(rows, side, quantity):
    """Per-layer figures that best explain one side's totals over the nets."""
    samples = []
    for name, row in rows.items():
        columns = wire_columns(row)
        if quantity == "resistance":
            for cut in CUTS:
                columns[cut] = row["series_" + cut]
        samples.append((columns, getattr(side[name], quantity)))
    names = [name for name in samples[0][0]
             if sum(1 for columns, _ in samples if columns[name] > 0) >= 3 and
             (name in CUTS or sum(columns[name] for columns, _ in samples) >= MIN_LENGTH)]
    # What the dropped columns carry stays in the residual.
    matrix = [[columns[name] for name in names] for columns, _ in samples]
    values = [value for _, value in samples]
    result = solve(matrix, values)
    if result is None:
        raise Failure(f"{quantity} fit is singular over {len(samples)} nets")
    residual = [value - sum(a * b for a, b in zip(row, result)) for row, value in zip(matrix, values)]
    rms = (sum(r * r for r in residual) / len(residual)) ** 0.5
    mean = sum(values) / len(values)
    return dict(zip(names, result)), rms, mean


def ratio(ours, reference):
    return f"{ours / reference:6.3f}" if reference else "     -"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="SPEF to compare against (sign-off's)")
    parser.add_argument("ours", help="SPEF of the extraction under test")
    parser.add_argument("--nets", help="routed-net table of flow/extraction_nets.tcl; its nets are compared")
    parser.add_argument("--net", action="append", default=[], help="a net to compare and to show in full")
    parser.add_argument("--labels", nargs=2, default=["sign-off", "ours"])
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()
    reference_label, ours_label = arguments.labels

    rows = read_table(arguments.nets) if arguments.nets else {}
    focus = [plain(name) for name in arguments.net]
    wanted = set(rows) | set(focus)
    if not wanted:
        raise Failure("no net to compare: give --nets or --net")
    reference = read_spef(arguments.reference, wanted)
    ours = read_spef(arguments.ours, wanted)
    absent = [(name, label) for name in sorted(wanted) for label, side in
              ((reference_label, reference), (ours_label, ours)) if name not in side]
    if absent:
        listed = ", ".join(f"{name} ({label})" for name, label in absent[:5])
        raise Failure(f"{len(absent)} nets absent from a SPEF: {listed}")

    if arguments.title:
        print(arguments.title)
    print(f"reference {reference_label}: {arguments.reference}")
    print(f"ours      {ours_label}: {arguments.ours}")
    print("capacitance in fF, resistance in ohms, lengths in um; ratio is ours over reference")
    print()

    # totals by class
    if rows:
        print("1. Totals by class")
        print(f"{'class':<12} {'nets':>5} {'length':>9} {'R ref':>9} {'R ours':>9} {'ratio':>6}"
              f" {'C ref':>8} {'C ours':>8} {'ratio':>6} {'Cc ref':>8} {'Cc ours':>8} {'Cc share':>13}")
        for group in sorted({row["class"] for row in rows.values()}):
            names = [name for name, row in rows.items() if row["class"] == group]
            length = sum(rows[name]["length"] for name in names)
            sums = {}
            for label, side in (("ref", reference), ("ours", ours)):
                sums[label] = [sum(getattr(side[name], field) for name in names)
                               for field in ("resistance", "total", "coupling")]
            r_ref, c_ref, cc_ref = sums["ref"]
            r_ours, c_ours, cc_ours = sums["ours"]
            share = f"{100 * cc_ref / c_ref:4.1f}% {100 * cc_ours / c_ours:4.1f}%" if c_ref and c_ours else "-"
            print(f"{group:<12} {len(names):>5} {length:>9.0f} {r_ref:>9.1f} {r_ours:>9.1f} {ratio(r_ours, r_ref)}"
                  f" {c_ref:>8.1f} {c_ours:>8.1f} {ratio(c_ours, c_ref)} {cc_ref:>8.1f} {cc_ours:>8.1f} {share:>13}")
        print()

        # per-layer fit
        print("2. Per layer, least squares over every compared net")
        print("   resistance: ohm/um of narrow and wide wire, ohm per single cut (cuts of one via in parallel)")
        print("   capacitance: fF/um of wire, total of ground and coupling")
        for quantity, unit in (("resistance", "ohm"), ("total", "fF")):
            fits = {}
            for label, side in ((reference_label, reference), (ours_label, ours)):
                fits[label] = fit(rows, side, quantity)
            names = [name for name in fits[reference_label][0] if name in fits[ours_label][0]]
            print(f"   {'term':<10} {reference_label:>10} {ours_label:>10} {'ratio':>6}   ({quantity})")
            for name in names:
                a = fits[reference_label][0][name]
                b = fits[ours_label][0][name]
                print(f"   {name:<10} {a:>10.4f} {b:>10.4f} {ratio(b, a)}")
            for label in (reference_label, ours_label):
                _, rms, mean = fits[label]
                print(f"   fit rms {label}: {rms:.2f} {unit} over {len(rows)} nets (mean {mean:.2f} {unit})")
        print()

        # nets
        print("3. Signal sample and the 20 longest clock nets")
        chosen = [name for name, row in rows.items() if row["class"] != "clock"]
        clocks = sorted((name for name, row in rows.items() if row["class"] == "clock"),
                        key=lambda name: -rows[name]["length"])
        chosen = sorted(chosen, key=lambda name: (rows[name]["class"], -rows[name]["length"])) + clocks[:20]
        print_nets(chosen, rows, reference, ours)
        print()

    for name in focus:
        print_focus(name, rows.get(name), reference[name], ours[name], reference_label, ours_label)
    return 0


def print_nets(names, rows, reference, ours):
    print(f"{'net':<28} {'class':<12} {'length':>7} {'wide':>6} {'vias':>5} {'R ref':>8} {'R ours':>8} {'ratio':>6}"
          f" {'C ref':>7} {'C ours':>7} {'ratio':>6} {'Cc ref':>7} {'Cc ours':>7}")
    for name in names:
        row = rows[name]
        wide = sum(row["wide_" + layer] for layer in LAYERS)
        vias = sum(row["cuts_" + cut] for cut in CUTS)
        a, b = reference[name], ours[name]
        print(f"{name[:28]:<28} {row['class']:<12} {row['length']:>7.0f} {wide:>6.0f} {vias:>5.0f}"
              f" {a.resistance:>8.1f} {b.resistance:>8.1f} {ratio(b.resistance, a.resistance)}"
              f" {a.total:>7.1f} {b.total:>7.1f} {ratio(b.total, a.total)} {a.coupling:>7.1f} {b.coupling:>7.1f}")


def print_focus(name, row, a, b, reference_label, ours_label):
    print(f"4. Net {name}")
    if row:
        lengths = ", ".join(f"{layer} {row[layer]:.1f}" + (f" ({row['wide_' + layer]:.1f} wide)" if row["wide_" + layer] else "")
                            for layer in LAYERS if row[layer])
        cuts = ", ".join(f"{cut} {row['cuts_' + cut]:.0f}" for cut in CUTS if row["cuts_" + cut])
        print(f"   routed {row['length']:.1f} um: {lengths}; cuts {cuts}; rule {row.get('rule', '-')}")
    print(f"   {'figure':<22} {reference_label:>10} {ours_label:>10} {'ratio':>6}")
    for label, field, digits in (("resistance, ohm", "resistance", 1), ("total cap, fF", "total", 1),
                                 ("ground cap, fF", "ground", 1), ("coupling cap, fF", "coupling", 1),
                                 ("resistors", "resistors", 0), ("couplings", "couplings", 0)):
        x, y = getattr(a, field), getattr(b, field)
        print(f"   {label:<22} {x:>10.{digits}f} {y:>10.{digits}f} {ratio(y, x)}")
    print()


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"extraction correlation: FAIL, {failure}", file=sys.stderr)
        sys.exit(1)
