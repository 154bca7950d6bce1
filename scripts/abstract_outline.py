#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# abstract_outline.py  Cuts the notch out of the abstract's obstructions
# ------------------------------------------------------------------------------

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def read_outline(def_path):
    """Returns the die's width, height and notch corner, in microns."""
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(float(x) / dbu, float(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
        else:
            sys.exit(f"abstract outline: no DIEAREA in {def_path}")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        sys.exit(f"abstract outline: the die of {def_path} is no L: {points}")
    width, height = xs[2], ys[2]
    notch = (xs[1], ys[1])
    # The notch is the upper right corner, so the L holds both (width, notch y)
    # and (notch x, height).
    if (width, notch[1]) not in points or (notch[0], height) not in points:
        sys.exit(f"abstract outline: the notch of {def_path} is not at the upper right")
    return width, height, notch


def cut(x0, y0, x1, y1, notch):
    """The part of a box outside the notch, as a list of points or None."""
    nx, ny = notch
    if x1 <= nx or y1 <= ny:
        return [(x0, y0), (x1, y1)]
    if x0 >= nx and y0 >= ny:
        return None
    if x0 >= nx:
        return [(x0, y0), (x1, ny)]
    if y0 >= ny:
        return [(x0, y0), (nx, y1)]
    return [(x0, y0), (x0, y1), (nx, y1), (nx, ny), (x1, ny), (x1, y0)]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Cuts the notch of an L die out of a LEF abstract's obstructions.")
    parser.add_argument("--lef", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same database, for the die")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, _, notch = read_outline(args.def_path)

    # Only the obstructions change. A box that reaches into the notch keeps
    # its part in the legs, as one rectangle or as an L polygon.
    lines = []
    in_obstruction = False
    cuts = 0
    with open(args.lef) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped == "OBS":
                in_obstruction = True
            elif in_obstruction and stripped == "END":
                in_obstruction = False
            match = RECT.match(line) if in_obstruction else None
            if not match:
                if in_obstruction and stripped.startswith("POLYGON"):
                    sys.exit("abstract outline: the abstract already has polygon obstructions")
                lines.append(line)
                continue
            indent = match.group(1)
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            shape = cut(x0, y0, x1, y1, notch)
            if shape is None:
                cuts += 1
                continue
            if len(shape) == 2:
                if shape != [(x0, y0), (x1, y1)]:
                    cuts += 1
                lines.append(f"{indent}RECT  {' '.join(number(value) for point in shape for value in point)} ;\n")
            else:
                cuts += 1
                lines.append(f"{indent}POLYGON  {' '.join(number(value) for point in shape for value in point)} ;\n")

    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"abstract outline: notch at x {number(notch[0])}, y {number(notch[1])}; {cuts} obstructions cut")


if __name__ == "__main__":
    main()
