#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mask_bad_copy.py  Patched GDS with one cell shape moved
# ------------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a GDS with one shape of one cell moved.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="INVx2_ASAP7_75t_R")
    parser.add_argument("--layer", default="11/0", help="layer/datatype of the shape (11/0 is active)")
    parser.add_argument("--shift-um", type=float, default=0.054)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        print(f"bad copy: {args.gds} has no cell {args.cell}")
        return 2
    number, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.find_layer(db.LayerInfo(number, datatype))
    if index is None or cell.shapes(index).is_empty():
        print(f"bad copy: {args.cell} has no shape on {args.layer}")
        return 2

    # Move the first shape of the cell, so that every placement of it changes
    shape = next(iter(cell.shapes(index).each()))
    before = str(shape)
    shape.transform(db.DTrans(args.shift_um, 0.0))
    layout.write(args.out)
    print(f"bad copy: {args.cell} {args.layer} {before} moved by {args.shift_um} um in x, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
