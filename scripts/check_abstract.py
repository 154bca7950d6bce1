#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_abstract.py  Notch, cover and ports of the block's LEF abstract
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

from abstract_outline import read_outline

# Signal layers of the block, which the chip level must not route through
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
DBU = 1000


def box_of(values):
    x0, y0, x1, y1 = (round(float(value) * DBU) for value in values)
    return db.Polygon(db.Box(x0, y0, x1, y1))


def polygon_of(values):
    coordinates = [round(float(value) * DBU) for value in values]
    return db.Polygon([db.Point(x, y) for x, y in zip(coordinates[0::2], coordinates[1::2])])


def read_abstract(path, macro):
    """Returns the pins' shapes and the obstructions, each as regions by layer."""
    pins = {}
    obstructions = {}
    faults = []
    target = None
    layer = None
    in_macro = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                in_macro = words[1] == macro
            elif not in_macro:
                continue
            elif keyword == "PIN":
                target = pins.setdefault(words[1], {})
            elif keyword == "OBS":
                target = obstructions
            elif keyword == "LAYER" and target is not None:
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and target is not None and layer:
                values = [word for word in words[1:] if word != "MASK"]
                try:
                    shape = box_of(values) if keyword == "RECT" else polygon_of(values)
                except ValueError:
                    faults.append(f"line {number}: {line.strip()}")
                    continue
                target.setdefault(layer, db.Region()).insert(shape)
            elif keyword == "END" and len(words) > 1 and words[1] == macro:
                in_macro = False
                target = None
            elif keyword == "END" and target is obstructions and len(words) == 1:
                target = None
            elif keyword in ("END", "PORT", "DIRECTION", "USE", "SHAPE", "CLASS", "FOREIGN", "ORIGIN",
                             "SIZE", "SYMMETRY", "SITE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                continue
            else:
                faults.append(f"line {number}: {line.strip()}")
    return pins, obstructions, faults


def read_ports(path, module):
    """Returns the ports of a module in a Verilog netlist, one name a bit."""
    ports = []
    in_module = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                in_module = True
            elif in_module and re.match(r"^\s*endmodule\b", line):
                break
            match = re.match(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([\w,\s]+);", line) if in_module else None
            if not match:
                continue
            for name in (word.strip() for word in match.group(4).split(",")):
                if match.group(2) is None:
                    ports.append(name)
                    continue
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append(f"{name}[{bit}]")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Checks the notch, the obstruction cover and the ports of an L block's abstract.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the database that the abstract was written from")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dser")
    args = parser.parse_args()

    width, height, (notch_x, notch_y) = read_outline(args.def_path)
    to_dbu = lambda value: round(value * DBU)  # noqa: E731

    # The notch reaches past the box, so that a shape over the die's edge in
    # the corner counts too.
    reach = to_dbu(width + height)
    notch = db.Region(db.Box(to_dbu(notch_x), to_dbu(notch_y), reach, reach))
    legs = db.Region(db.Box(0, 0, to_dbu(width), to_dbu(notch_y))) + db.Region(db.Box(0, 0, to_dbu(notch_x), to_dbu(height)))

    pins, obstructions, faults = read_abstract(args.lef, args.top)
    ports = read_ports(args.netlist, args.top)
    misses = [f"unread {fault}" for fault in faults]
    if not pins and not obstructions:
        misses.append(f"no macro {args.top} in {args.lef}")
    if not ports:
        misses.append(f"no ports of {args.top} in {args.netlist}")

    # Nothing of the block in the scheduler's corner
    for layer, region in sorted(obstructions.items()):
        inside = region & notch
        if not inside.is_empty():
            misses.append(f"obstruction on {layer} in the notch, {inside.bbox().to_dtype(1 / DBU)}")
    for name, layers in sorted(pins.items()):
        for layer, region in sorted(layers.items()):
            inside = region & notch
            if not inside.is_empty():
                misses.append(f"pin {name} on {layer} in the notch, {inside.bbox().to_dtype(1 / DBU)}")

    # Signal layers closed over both legs
    for layer in SIGNAL_LAYERS:
        open_area = legs - obstructions.get(layer, db.Region())
        if not open_area.is_empty():
            misses.append(f"{layer} open over {open_area.area() / DBU / DBU:.1f} um2 of the L")

    # Every port of the netlist
    missing = [port for port in ports if port not in pins]
    extra = sorted(set(pins) - set(ports) - {"VDD", "VSS"})
    if missing:
        misses.append(f"{len(missing)} ports missing, such as {' '.join(missing[:5])}")
    if extra:
        misses.append(f"{len(extra)} pins not in the netlist, such as {' '.join(extra[:5])}")

    print(f"abstract: {len(pins)} pins, {len(ports)} ports in the netlist, "
          f"obstructions on {len(obstructions)} layers, notch at x {notch_x:g}, y {notch_y:g}")
    for miss in misses:
        print(f"abstract: {miss}")
    if misses:
        print(f"abstract check: FAIL, {len(misses)} missed")
        return 1
    print("abstract check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
