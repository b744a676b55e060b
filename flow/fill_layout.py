#!/usr/bin/env python3
"""Metal fill by the kit's fill rules around a layout's drawn metal."""

import argparse
import json
import multiprocessing
import sys
import time

import klayout.db as db

# The kit's fill rules, from its Magic technology file (cifoutput style
# wafflefill, sections MET1 fill to MET5 fill). Each pass lays squares of
# one side at one spacing, keeps its distance to drawn metal and to the fill
# of the passes before it, and runs after those passes. The passes run
# densest first: the kit's 1 um squares, 0.2 or 0.3 um apart, cover 69% or
# 59% of an open area where its 2 um squares, 0.8 um apart, cover 51%, so
# the 2 um squares are left out on met1 to met4.
#   side, spacing within the pass, distance to drawn metal, distance to earlier fill (um)
PASSES = {
    "met1": [(1.00, 0.2, 3.0, 0.2), (0.58, 0.2, 0.5, 0.2), (0.30, 0.2, 0.3, 0.2)],
    "met2": [(1.00, 0.2, 3.0, 0.2), (0.58, 0.2, 0.5, 0.2), (0.30, 0.2, 0.3, 0.2)],
    "met3": [(1.00, 0.3, 3.0, 0.3), (0.58, 0.3, 0.5, 0.3), (0.50, 0.3, 0.4, 0.3)],
    "met4": [(1.00, 0.3, 3.0, 0.3), (0.58, 0.3, 0.5, 0.3), (0.50, 0.3, 0.4, 0.3)],
    "met5": [(5.00, 1.6, 3.0, 1.6), (3.00, 1.6, 3.0, 1.6)],
}
# drawn and pin datatypes of each metal, and the fill's mask layer
GDS = {
    "met1": ((68, 20), (68, 16), (36, 28)),
    "met2": ((69, 20), (69, 16), (41, 28)),
    "met3": ((70, 20), (70, 16), (34, 28)),
    "met4": ((71, 20), (71, 16), (51, 28)),
    "met5": ((72, 20), (72, 16), (59, 28)),
}
# The SRAM's abstract obstructs met1 to met4 over the whole macro, so fill
# keeps its drawn-metal distance from the macro's outline there.
MACRO_LAYERS = {"met1", "met2", "met3", "met4"}
VERTICAL = {"met2", "met4"}
SRAM_PREFIX = "sky130_sram_"
# Squares sit on one grid a pass from the origin, so each tile lays exactly
# the squares that the whole layout would. A tile works over a margin wide
# enough for every pass's chain of distances and keeps the squares whose
# lower left corner lies in it.
CELL = 70.0
TILE_CELLS = 4
MARGIN = 60.0

state = {}


class Failure(Exception):
    pass


def um(value, dbu):
    return int(round(value / dbu))


def read_keepouts(path):
    """Keep-out boxes per layer: lines 'LAYER CLASS x0 y0 x1 y1' in database units."""
    boxes = {name: [] for name in PASSES}
    classes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6 or words[0] not in boxes:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
            boxes[words[0]].append(db.Box(*(int(word) for word in words[2:])))
            classes[words[1]] = classes.get(words[1], 0) + 1
    return boxes, classes


def squares(region, side, spacing, dbu, vertical):
    """Squares of one side, wherever they fit whole in the region, on grids
    from the origin and then from offsets of a quarter and a half pitch
    across the layer's wires, so that narrow strips between wires get fill."""
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("TOP")
    square = layout.create_cell("SQUARE")
    layer = layout.layer(1, 0)
    size = um(side, dbu)
    pitch = um(side + spacing, dbu)
    box = db.Box(0, 0, size, size)
    square.shapes(layer).insert(box)
    across = [0, pitch // 4, pitch // 2, 3 * pitch // 4]
    along = [0, pitch // 2]
    offsets = [(a, b) if vertical else (b, a) for b in along for a in across]
    placed = db.Region()
    placed.merged_semantics = False
    free = region.dup()
    for x, y in offsets:
        if free.is_empty():
            break
        grid = layout.create_cell(f"GRID_{x}_{y}")
        grid.fill_region(free, square.cell_index(), box, db.Vector(pitch, 0), db.Vector(0, pitch),
                         db.Point(x, y), None, db.Vector(), None)
        # copied, since a region read straight from the layout goes with it
        laid = db.Region()
        laid.insert(grid.begin_shapes_rec(layer))
        if laid.is_empty():
            continue
        placed += laid
        free -= laid.sized(um(spacing, dbu))
    return placed


def drawn_metal(name, box):
    layout, top = state["layout"], state["top"]
    drawn = db.Region()
    for pair in GDS[name][:2]:
        index = layout.find_layer(db.LayerInfo(*pair))
        if index is None:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, box)
        if name in MACRO_LAYERS:
            shapes.unselect_cells(SRAM_PREFIX + "*")
        drawn.insert(db.Region(shapes))
    drawn.merge()
    return drawn


def fill_tile(task):
    """Fill of one layer in one tile: boxes, and per 70 um cell the fill and the fillable area."""
    name, column, row = task
    dbu = state["dbu"]
    step = um(CELL, dbu)
    tile = db.Box(column * step, row * step, (column + TILE_CELLS) * step, (row + TILE_CELLS) * step)
    reach = tile.enlarged(um(MARGIN, dbu), um(MARGIN, dbu))
    area = db.Region(reach) & state["area"]
    drawn = drawn_metal(name, reach.enlarged(um(5.0, dbu), um(5.0, dbu)))
    macros = state["macros"] & db.Region(reach.enlarged(um(5.0, dbu), um(5.0, dbu))) if name in MACRO_LAYERS else db.Region()
    blocked = state["keepouts"][name] & db.Region(reach)

    fill = db.Region()
    fill.merged_semantics = False
    counts = []
    nearest = min(to_drawn for _, _, to_drawn, _ in PASSES[name])
    for side, spacing, to_drawn, to_fill in PASSES[name]:
        keep = drawn.sized(um(to_drawn, dbu)) + macros.sized(um(to_drawn, dbu)) + blocked
        if not fill.is_empty():
            keep += fill.sized(um(to_fill, dbu))
        placed = squares(area - keep, side, spacing, dbu, name in VERTICAL)
        fill += placed
        counts.append(placed)

    # the squares this tile owns
    owned = []
    sides = []
    for placed, (side, _, _, _) in zip(counts, PASSES[name]):
        number = 0
        for polygon in placed.each():
            corner = polygon.bbox()
            if tile.left <= corner.left < tile.right and tile.bottom <= corner.bottom < tile.top:
                owned.append((corner.left, corner.bottom, corner.right, corner.top))
                number += 1
        sides.append(number)

    # per 70 um cell: area the kit's rules leave to fill, without and with the
    # class keep-outs, and the fill laid
    free_kit = area - drawn.sized(um(nearest, dbu)) - macros.sized(um(nearest, dbu))
    free_class = free_kit - blocked
    owned_region = db.Region([db.Box(*box) for box in owned])
    cells = []
    for i in range(TILE_CELLS):
        for j in range(TILE_CELLS):
            cell = db.Region(db.Box(tile.left + i * step, tile.bottom + j * step,
                                    tile.left + (i + 1) * step, tile.bottom + (j + 1) * step))
            cells.append((column + i, row + j,
                          (free_kit & cell).area() * dbu * dbu,
                          (free_class & cell).area() * dbu * dbu,
                          (owned_region & cell).area() * dbu * dbu))
    return name, owned, sides, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the layout whose drawn metal the fill avoids; its fill layers are ignored")
    parser.add_argument("--die", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="die area in um, lower left at the origin")
    parser.add_argument("--band", type=float, default=3.0, help="fill-free band inside the die outline, um")
    parser.add_argument("--keepouts", help="keep-out boxes of the net classes, from the layout database")
    parser.add_argument("--out", required=True, help="fill boxes, one 'LAYER x0 y0 x1 y1' line each, database units")
    parser.add_argument("--cells", help="per layer and 70 um cell: fillable area by the kit's rules, with the keep-outs, and fill (JSON)")
    parser.add_argument("--gds-out", help="also write the fill alone to this GDS")
    parser.add_argument("--layers", default=",".join(PASSES))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.monotonic()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{len(tops)} top cells in {arguments.gds}")
    top = tops[0]
    dbu = layout.dbu
    x0, y0, x1, y1 = (um(value, dbu) for value in arguments.die)
    if x0 != 0 or y0 != 0:
        raise Failure("the die's lower left corner must be the origin")
    die = db.Box(x0, y0, x1, y1)
    band = um(arguments.band, dbu)

    macros = db.Region()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith(SRAM_PREFIX):
            macros.insert(instance.bbox())
    if macros.is_empty():
        raise Failure("no SRAM placement in the layout")
    boxes = {name: [] for name in PASSES}
    classes = {}
    if arguments.keepouts:
        boxes, classes = read_keepouts(arguments.keepouts)
    keepouts = {}
    for name, listed in boxes.items():
        keepouts[name] = db.Region(listed)
        keepouts[name].merge()
    print(f"fill: {macros.count()} SRAM outlines; keep-out boxes "
          f"{', '.join(f'{label} {count}' for label, count in sorted(classes.items())) or 'none'}")
    state.update(layout=layout, top=top, dbu=dbu, macros=macros, keepouts=keepouts,
                 area=db.Region(die.enlarged(-band, -band)))

    step = um(CELL, dbu)
    columns = -(-x1 // step)
    rows = -(-y1 // step)
    layers = arguments.layers.split(",")
    for name in layers:
        if name not in PASSES:
            raise Failure(f"no fill rules for layer {name}")
    tasks = [(name, column, row) for name in layers
             for column in range(0, columns, TILE_CELLS) for row in range(0, rows, TILE_CELLS)]
    with multiprocessing.get_context("fork").Pool(max(1, arguments.threads)) as pool:
        results = pool.map(fill_tile, tasks, chunksize=1)

    result = db.Layout()
    result.dbu = dbu
    result_top = result.create_cell(top.name)
    table = {name: [] for name in layers}
    laid = {name: [0] * len(PASSES[name]) for name in layers}
    total = 0
    with open(arguments.out, "w") as output:
        for name, owned, sides, cells in results:
            index = result.layer(*GDS[name][2])
            shapes = result_top.shapes(index)
            for box in owned:
                output.write(f"{name} {box[0]} {box[1]} {box[2]} {box[3]}\n")
                shapes.insert(db.Box(*box))
            for position, number in enumerate(sides):
                laid[name][position] += number
            table[name].extend(cell for cell in cells if cell[0] < columns and cell[1] < rows)
            total += len(owned)
    for name in layers:
        fill_area = sum(cell[4] for cell in table[name])
        print(f"fill: {name} " + ", ".join(f"{side:.2f} um {count}" for (side, _, _, _), count in zip(PASSES[name], laid[name]))
              + f"; {fill_area:.0f} um2 of fill, {sum(cell[2] for cell in table[name]):.0f} um2 fillable by the kit's rules, "
              f"{sum(cell[3] for cell in table[name]):.0f} um2 with the keep-outs")
    if arguments.cells:
        with open(arguments.cells, "w") as handle:
            json.dump({"cell_um": CELL, "columns": columns, "rows": rows,
                       "layers": {name: [[c[0], c[1], round(c[2], 3), round(c[3], 3), round(c[4], 3)] for c in table[name]]
                                  for name in layers}}, handle)
    if arguments.gds_out:
        result.write(arguments.gds_out)
    print(f"fill: {total} shapes in {time.monotonic() - start:.0f} s with {arguments.threads} processes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"fill: FAIL, {failure}", file=sys.stderr)
        sys.exit(1)
