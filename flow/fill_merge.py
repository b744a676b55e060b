#!/usr/bin/env python3
"""A layout's GDS with its fill replaced by the fill of another GDS, for density studies."""

import argparse

import klayout.db as db

FILL_DATATYPE = 28


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("fill", help="a GDS holding only fill, in a top cell")
    parser.add_argument("out")
    arguments = parser.parse_args()
    layout = db.Layout()
    layout.read(arguments.layout)
    top = layout.top_cells()[0]
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == FILL_DATATYPE:
            for cell in layout.each_cell():
                cell.shapes(index).clear()
    fill = db.Layout()
    fill.read(arguments.fill)
    fill_top = fill.top_cells()[0]
    for index in fill.layer_indexes():
        top.shapes(layout.layer(fill.get_info(index))).insert(fill_top.shapes(index))
    layout.write(arguments.out)


if __name__ == "__main__":
    main()
