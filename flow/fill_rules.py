#!/usr/bin/env python3
"""Metal fill of a final GDS held to the kit's fill rules."""

import argparse
import collections
import math
import re
import sys
import time

import klayout.db as db

# Fill squares and their clearances, um, from the kit's Magic technology
# file, cifoutput style "wafflefill", sections "MET1 fill" to "MET5 fill".
# Each slots line gives a square side and the gap between squares of that
# size. Each obstruct layer keeps a square from drawn metal by the sum of
# its grow steps, and from the fill already laid by its last grow. Minimum
# areas are rules m1.6, m2.6, m3.6, m4.4a and m5.4 of the kit's KLayout
# DRC deck.
LAYERS = [
    # name, drawn, pin, fill, {side: distance to drawn}, (side, space among those squares), space to any fill, min area
    ("met1", (68, 20), (68, 16), (36, 28), {2.00: 3.0, 1.00: 3.0, 0.58: 0.5, 0.30: 0.3}, (2.00, 0.8), 0.2, 0.083),
    ("met2", (69, 20), (69, 16), (41, 28), {2.00: 3.0, 1.00: 3.0, 0.58: 0.5, 0.30: 0.3}, (2.00, 0.8), 0.2, 0.0676),
    ("met3", (70, 20), (70, 16), (34, 28), {2.00: 3.0, 1.00: 3.0, 0.58: 0.5, 0.50: 0.4}, (2.00, 0.8), 0.3, 0.24),
    ("met4", (71, 20), (71, 16), (51, 28), {2.00: 3.0, 1.00: 3.0, 0.58: 0.5, 0.50: 0.4}, (2.00, 0.8), 0.3, 0.24),
    ("met5", (72, 20), (72, 16), (59, 28), {5.00: 3.0, 3.00: 3.0}, None, 1.6, 4.0),
]
SRAM_LAYERS = ("met1", "met2", "met3", "met4")
SRAM_PREFIX = "sky130_sram_"
# The wafflefill style's grid limit
GRID = 0.005
# Distance checks look this far past each limit, so that a clean layout
# still reports its closest approach
WINDOW = 0.1
TILE = 250.0
MAX_THREADS = 4


class Failure(Exception):
    pass


class Rule:
    def __init__(self, name, limit):
        self.name = name
        self.limit = limit
        self.violations = 0
        self.worst = "-"


def owned(point_doubled, tile):
    # half-open tile, so that a result on a tile edge is counted once
    x, y = point_doubled
    return 2 * tile.left <= x < 2 * tile.right and 2 * tile.bottom <= y < 2 * tile.top


def edge_center(edge):
    return (edge.p1.x + edge.p2.x, edge.p1.y + edge.p2.y)


def point_to_edge(point, edge):
    dx = edge.p2.x - edge.p1.x
    dy = edge.p2.y - edge.p1.y
    length = dx * dx + dy * dy
    share = 0.0 if length == 0 else min(1.0, max(0.0, ((point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy) / length))
    return math.hypot(point.x - edge.p1.x - share * dx, point.y - edge.p1.y - share * dy)


def pair_distance(pair, limit):
    # EdgePair.distance is 0 when an edge is a single point, as corner to
    # corner pairs are under the Euclidian metric, and it is rounded to the
    # database unit, so those pairs and any near the limit are measured here
    distance = pair.distance()
    first, second = pair.first, pair.second
    if not first.is_degenerate() and not second.is_degenerate() and abs(distance - limit) > 1:
        return distance
    if first.intersects(second):
        return 0.0
    return min(point_to_edge(first.p1, second), point_to_edge(first.p2, second),
               point_to_edge(second.p1, first), point_to_edge(second.p2, first))


class PairReceiver(db.TileOutputReceiver):
    """Edge pairs under the window, each counted in the tile of its fill edge."""

    def __init__(self, limit, symmetric):
        self.limit = limit
        self.symmetric = symmetric
        self.violations = 0
        self.closest = None
        self.tiles = 0

    def put(self, ix, iy, tile, pairs, dbu, clip):
        self.tiles += 1
        for pair in pairs.each():
            anchor = edge_center(pair.first)
            if self.symmetric:
                anchor = min(anchor, edge_center(pair.second))
            if not owned(anchor, tile):
                continue
            distance = pair_distance(pair, self.limit)
            if self.closest is None or distance < self.closest:
                self.closest = distance
            if distance < self.limit:
                self.violations += 1


class ShapeReceiver(db.TileOutputReceiver):
    """Polygons, each counted in the tile of its box center."""

    def __init__(self):
        self.count = 0
        self.tiles = 0

    def put(self, ix, iy, tile, region, dbu, clip):
        self.tiles += 1
        for polygon in region.each():
            box = polygon.bbox()
            if owned((box.left + box.right, box.bottom + box.top), tile):
                self.count += 1


def read_die(path, dbu):
    units = None
    text = ""
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                if text or (words and words[0] == "DIEAREA"):
                    text += line
                    if ";" in line:
                        break
                if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    break
    except (OSError, ValueError, IndexError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if units is None or not text:
        raise Failure(f"no UNITS or DIEAREA in {path}")
    points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", text)]
    scale = 1.0 / (units * dbu)
    points = [db.Point(round(x * scale), round(y * scale)) for x, y in points]
    if len(points) == 2:
        die = db.Polygon(db.Box(points[0], points[1]))
    elif len(points) >= 4:
        die = db.Polygon(points)
    else:
        raise Failure(f"cannot parse the DIEAREA of {path}: {text.strip()}")
    if die.area() == 0:
        raise Failure(f"empty DIEAREA in {path}")
    return die


def sram_footprints(layout, top):
    """Bounding box of every placed SRAM macro, in the top cell's coordinates."""
    marker = layout.insert_layer(db.LayerInfo("sram_footprint"))
    macros = [cell for cell in layout.each_cell()
              if cell.name.startswith(SRAM_PREFIX)
              and not any(layout.cell(parent).name.startswith(SRAM_PREFIX) for parent in cell.each_parent_cell())]
    for cell in macros:
        cell.shapes(marker).insert(cell.bbox())
    footprints = db.Region(top.begin_shapes_rec(marker))
    return footprints, sorted(cell.name for cell in macros)


def layer_index(layout, pair):
    index = layout.find_layer(db.LayerInfo(*pair))
    return None if index is None or index < 0 else index


def to_dbu(value, dbu, what):
    units = value / dbu
    if abs(units - round(units)) > 1e-6:
        raise Failure(f"{what} {value} um is off the database grid of {dbu} um")
    return round(units)


def size_text(box, dbu):
    return f"{box.width() * dbu:.3f} x {box.height() * dbu:.3f}"


def main(arguments):
    threads = min(max(arguments.threads, 1), MAX_THREADS)
    start = time.monotonic()
    lines = []

    # layout, die and macros
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except (RuntimeError, OSError) as error:
        raise Failure(f"cannot read {arguments.gds}: {str(error).splitlines()[0]}")
    if arguments.top:
        if not layout.has_cell(arguments.top):
            raise Failure(f"no cell {arguments.top} in {arguments.gds}")
        top = layout.cell(arguments.top)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{len(tops)} top cells in {arguments.gds}; name one with --top")
        top = tops[0]
    dbu = layout.dbu
    box = top.dbbox()
    if box.empty():
        raise Failure(f"cell {top.name} is empty")
    die = read_die(arguments.def_file, dbu)
    band = to_dbu(arguments.band, dbu, "band")
    grid = to_dbu(GRID, dbu, "grid")
    inner = db.Region(die).sized(-band)
    outside = db.Region(die.bbox().enlarged(band + 1000, band + 1000)) - db.Region(die)
    footprints, macros = sram_footprints(layout, top)
    lines.append(f"fill rules of {arguments.gds}, cell {top.name}, "
                 f"{box.width():.2f} x {box.height():.2f} um from ({box.left:.2f}, {box.bottom:.2f})")
    lines.append(f"die {die.bbox().to_dtype(dbu)} from {arguments.def_file}, band {arguments.band:.3f} um")
    lines.append(f"SRAM footprints: {footprints.count()} placements of {', '.join(macros) or 'no macro'}")
    lines.append("Distance rules count edge pairs under the limit, grid counts vertices, the others count fill shapes.")

    indexes = {}
    missing = []
    for name, drawn, pin, fill, *_ in LAYERS:
        indexes[name] = [layer_index(layout, pair) for pair in (drawn, pin, fill)]
        drawn_index, pin_index, fill_index = indexes[name]
        if drawn_index is None or top.begin_shapes_rec(drawn_index).at_end():
            missing.append(f"{name} drawn {drawn[0]}/{drawn[1]}")
    if missing:
        raise Failure(f"no shapes on {', '.join(missing)}")

    # fill against drawn metal and other fill, in tiles
    columns = max(1, math.ceil(round(box.width() / TILE, 6)))
    rows = max(1, math.ceil(round(box.height() / TILE, 6)))
    border = max(max(sides) + max(sides.values()) for _, _, _, _, sides, _, _, _ in LAYERS) + WINDOW + 1.0
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.tile_origin(box.left, box.bottom)
    processor.tiles(columns, rows)
    processor.tile_border(border, border)
    receivers = {}
    empty = layout.insert_layer(db.LayerInfo("empty"))
    for name, drawn, pin, fill, sides, coarse, space, _ in LAYERS:
        drawn_index, pin_index, fill_index = indexes[name]
        processor.input(f"{name}_drawn", layout, top.cell_index(), drawn_index)
        processor.input(f"{name}_pin", layout, top.cell_index(), empty if pin_index is None else pin_index)
        processor.input(f"{name}_fill", layout, top.cell_index(), empty if fill_index is None else fill_index)
        script = [f"var fill = {name}_fill; var drawn = {name}_drawn + {name}_pin"]
        checks = [(f"{name}.space", "fill", space, True)]
        if coarse:
            checks.append((f"{name}.space_{coarse[0]:.2f}", f"fill.squares.with_bbox_width({to_dbu(coarse[0], dbu, 'side')}, false)",
                           coarse[1], True))
        for side, distance in sides.items():
            checks.append((f"{name}.drawn_{side:.2f}", f"fill.squares.with_bbox_width({to_dbu(side, dbu, 'side')}, false)",
                           distance, False))
        for number, (rule, source, limit, symmetric) in enumerate(checks):
            window = to_dbu(limit + WINDOW, dbu, "window")
            receivers[rule] = PairReceiver(to_dbu(limit, dbu, "limit"), symmetric)
            processor.output(f"{name}_{number}", receivers[rule])
            if symmetric:
                script.append(f"_output({name}_{number}, {source}.space_check({window}, false, Region.Euclidian))")
            else:
                script.append(f"_output({name}_{number}, {source}.separation_check(drawn, {window}, false, Region.Euclidian))")
        for rule, operation in ((f"{name}.touch", "interacting"), (f"{name}.overlap_drawn", "overlapping")):
            receivers[rule] = ShapeReceiver()
            processor.output(f"{name}_{operation}", receivers[rule])
            script.append(f"_output({name}_{operation}, fill.{operation}(drawn))")
        processor.queue("; ".join(script))
    processor.execute("fill rules")
    for rule, receiver in receivers.items():
        if receiver.tiles != columns * rows:
            raise Failure(f"{rule}: {receiver.tiles} tiles checked of {columns * rows}")

    # per layer: shapes, then each rule
    rules = []
    shapes = 0
    for name, drawn, pin, fill, sides, coarse, space, min_area in LAYERS:
        drawn_index, pin_index, fill_index = indexes[name]
        if fill_index is None:
            raw = db.Region()
        else:
            raw = db.Region(top.begin_shapes_rec(fill_index))
        merged = raw.merged()
        shapes += raw.count()
        layer_rules = collections.OrderedDict()

        def rule(key, limit):
            layer_rules[key] = Rule(f"{name}.{key}", limit)
            return layer_rules[key]

        present = rule("present", "fill shapes")
        if raw.count() == 0:
            present.violations = 1
            present.worst = "no fill"

        square = rule("square", "square")
        others = merged.non_squares()
        square.violations = others.count()
        if square.violations:
            sizes = collections.Counter(size_text(polygon.bbox(), dbu) for polygon in others.each())
            square.worst = ", ".join(f"{size} ({count})" for size, count in sizes.most_common(3))

        side_rule = rule("side", "/".join(f"{side:.2f}" for side in sides))
        remainder = merged.squares()
        by_side = []
        for side in sides:
            width = to_dbu(side, dbu, "side")
            by_side.append(f"{side:.2f} um {remainder.with_bbox_width(width, False).count()}")
            remainder = remainder.with_bbox_width(width, True)
        side_rule.violations = remainder.count()
        if side_rule.violations:
            sizes = collections.Counter(size_text(polygon.bbox(), dbu) for polygon in remainder.each())
            side_rule.worst = ", ".join(f"{size} ({count})" for size, count in sizes.most_common(3))
        by_side.append(f"other {side_rule.violations + square.violations}")

        grid_rule = rule("grid", f"{GRID * 1000:g} nm grid")
        grid_rule.violations = merged.grid_check(grid, grid).count()

        area_rule = rule("area", f">= {min_area:g} um2")
        small = merged.with_area(0, round(min_area / dbu / dbu), False)
        area_rule.violations = small.count()
        if area_rule.violations:
            area_rule.worst = f"{min(polygon.area() for polygon in small.each()) * dbu * dbu:.4f} um2"

        # areas under two or more fill shapes
        overlap = rule("overlap", "no overlap")
        overlap.violations = raw.merged(False, 2).count()

        spacing = [f"space_{coarse[0]:.2f}"] if coarse else []
        for key in spacing + ["space"] + [f"drawn_{side:.2f}" for side in sides]:
            receiver = receivers[f"{name}.{key}"]
            item = rule(key, f">= {receiver.limit * dbu:.3f} um")
            item.violations = receiver.violations
            if receiver.closest is not None:
                item.worst = f"{'worst' if receiver.violations else 'closest'} {receiver.closest * dbu:.3f} um"
            else:
                item.worst = f"none under {receiver.limit * dbu + WINDOW:.3f} um"

        touch = rule("touch", "apart from drawn")
        touch.violations = receivers[f"{name}.touch"].count
        if touch.violations:
            touch.worst = f"{receivers[name + '.overlap_drawn'].count} overlapping"

        if name in SRAM_LAYERS:
            sram = rule("sram", "outside SRAM")
            inside = merged.overlapping(footprints)
            sram.violations = inside.count()
            if sram.violations:
                sram.worst = f"{(inside & footprints).area() * dbu * dbu:.3f} um2 inside"

        band_rule = rule("band", f">= {arguments.band:.3f} um to die")
        crossing = merged.not_inside(inner)
        band_rule.violations = crossing.count()
        if band_rule.violations:
            pairs = crossing.separation_check(outside, band, False, db.Region.Euclidian)
            distances = [pair_distance(pair, band) * dbu for pair in pairs.each()]
            if not crossing.overlapping(outside).is_empty():
                distances.append(0.0)
            band_rule.worst = f"worst {min(distances):.3f} um" if distances else "-"
        elif not merged.is_empty() and die.is_box():
            extent = merged.bbox()
            outline = die.bbox()
            closest = min(extent.left - outline.left, outline.right - extent.right,
                          extent.bottom - outline.bottom, outline.top - extent.top)
            band_rule.worst = f"closest {closest * dbu:.3f} um"

        lines.append("")
        lines.append(f"{name} fill {fill[0]}/{fill[1]}: {raw.count()} shapes; by side {', '.join(by_side)}")
        lines.append(f"  {'rule':<16} {'limit':<24} {'violations':>10}  worst or closest")
        for item in layer_rules.values():
            lines.append(f"  {item.name:<16} {item.limit:<24} {item.violations:>10}  {item.worst}")
        rules.extend(layer_rules.values())

    # verdict
    failing = [item for item in rules if item.violations]
    elapsed = time.monotonic() - start
    lines.append("")
    if failing:
        total = sum(item.violations for item in failing)
        listed = ", ".join(f"{item.name} {item.violations}" for item in failing)
        lines.append(f"fill rules: FAIL, {total} violations: {listed}; "
                     f"{shapes} fill shapes, {elapsed:.1f} s with {threads} threads")
    else:
        lines.append(f"fill rules: PASS, {len(rules)} rules on {len(LAYERS)} layers, {shapes} fill shapes; "
                     f"{elapsed:.1f} s with {threads} threads")
    return lines, 1 if failing else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose DIEAREA is the die outline")
    parser.add_argument("--top", help="top cell, else the single top cell")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--band", type=float, default=3.0, help="fill-free band inside the die outline, um")
    arguments = parser.parse_args()

    # a crash is a failure, and the report says so
    try:
        lines, status = main(arguments)
    except Failure as failure:
        lines, status = [f"fill rules: FAIL, {failure}"], 1
    except Exception as error:
        lines, status = [f"fill rules: FAIL, {type(error).__name__}: {error}"], 1
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    sys.exit(status)
