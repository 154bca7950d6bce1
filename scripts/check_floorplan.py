#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py  Floorplan, scan and routing targets of the block
# ------------------------------------------------------------------------------

import argparse
import glob
import math
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEFS = os.path.join(FLOW_HOME, "platforms/asap7/lef/*.lef")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_\d\d_")

# ------------------------------------------------------------------------------
# Interfaces and their edges
# ------------------------------------------------------------------------------

REGISTER_PORTS = re.compile(r"^(reg_req|reg_write|reg_addr|reg_wdata|reg_ack|reg_rdata|reg_clk|reg_rst_n)(\[\d+\])?$")
EDGES = [
    (re.compile(r"^in_"), "left"),
    (re.compile(r"^wr_"), "right"),
    (re.compile(r"^done_"), "notch horizontal"),
    (REGISTER_PORTS, "notch vertical"),
    (re.compile(r"^(scan_\w+|test_mode|clk|rst_n)(\[\d+\])?$"), "bottom"),
]


# A miss that signoff/pending lists under floorplan.KEY is printed as pending
# and lets the check pass. A row for a figure that passes is itself a miss, so
# that it is removed.
class Report:
    def __init__(self, pending):
        self.misses = []
        self.pending = pending
        self.used = set()
        self.count = 0
        self.summary = {}

    def figure(self, name, value, passed, target=""):
        key = "floorplan." + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")
        mark = "pass" if passed else "MISS"
        if not passed and key in self.pending:
            mark = "pending"
            self.used.add(key)
        print(f"{name:<34} {value:<28} {target:<24} {mark}")
        self.count += 1
        if mark == "MISS":
            self.misses.append(name)

    def close(self):
        for key in sorted(set(self.pending) - self.used):
            print(f"{'pending row':<34} {key:<28} {'remove it':<24} MISS")
            self.misses.append(key)


def read_pending(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0].startswith("floorplan."):
                    keys.add(fields[0])
    return keys


# ------------------------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    sites = {}
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            vias[match.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", rects)
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters, sites, vias


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))}
    design["die"] = points(re.search(r"^DIEAREA(.*?);", text, re.S | re.M).group(1))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(map(int, halo.groups())) if halo else None,
        }
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        layer = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "layer": layer.group(1) if layer else None,
            "box": pin_box(layer, place) if layer and place else None,
        }
    design["pins"] = pins

    design["rows"] = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                text, re.M)
    design["special"] = routed_shapes(section(text, "SPECIALNETS"), special=True)
    design["wires"] = routed_shapes(section(text, "NETS"), special=False)
    design["vias"] = {name: re.findall(r"\b(M\d+|V\d+)\b", body)
                      for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS"), re.S | re.M)}
    design["layer_shapes"] = layer_shapes(section(text, "NETS"))
    design["connections"] = net_connections(section(text, "NETS"))
    return design


def pin_box(layer, place):
    x1, y1, x2, y2 = (int(layer.group(i)) for i in range(2, 6))
    px, py, orient = int(place.group(2)), int(place.group(3)), place.group(4)
    corners = [(x1, y1), (x2, y2)]
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
             "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}
    turned = [turns[orient](x, y) for x, y in corners]
    xs = [px + x for x, _ in turned]
    ys = [py + y for _, y in turned]
    return (min(xs), min(ys), max(xs), max(ys))


def routed_shapes(text, special):
    shapes = []
    for net in text.split(";"):
        name = re.match(r"\s*-\s+(\S+)", net)
        if not name:
            continue
        for rect in re.finditer(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", net):
            x1, y1, x2, y2 = (int(rect.group(i)) for i in range(2, 6))
            shapes.append((name.group(1), rect.group(1), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        for path in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD|USE|RECT|SOURCE|WEIGHT|PROPERTY)|$)",
                                net, re.S):
            layer, body = path.group(1), path.group(2)
            width = 0
            if special:
                first = re.match(r"\s*(\d+)", body)
                width = int(first.group(1)) if first else 0
            last = None
            for point in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body):
                x = last[0] if point.group(1) == "*" else int(point.group(1))
                y = last[1] if point.group(2) == "*" else int(point.group(2))
                start = last if last else (x, y)
                # Special wires end flush with their points, so only their
                # width is added, across the run.
                half = width // 2
                across_x = half if start[0] == x else 0
                across_y = half if start[1] == y else 0
                shapes.append((name.group(1), layer,
                               (min(start[0], x) - across_x, min(start[1], y) - across_y,
                                max(start[0], x) + across_x, max(start[1], y) + across_y)))
                last = (x, y)
    return shapes


# Wires, patches and vias of the signal and clock nets, counted by layer. A via
# is counted once, under its name, and its layers are read from its definition.
def layer_shapes(text):
    wires = {}
    vias = {}
    for segment in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(.*?)(?=\bNEW\b|\+|;|$)", text, re.S):
        layer, body = segment.group(1), segment.group(2)
        if re.search(r"\bRECT\b", body):
            wires[layer] = wires.get(layer, 0) + 1
            continue
        points = re.findall(r"\([^)]*\)", body)
        if len(points) > 1:
            wires[layer] = wires.get(layer, 0) + len(points) - 1
        for name in re.findall(r"\)\s*([A-Za-z_]\w*)", body):
            if name not in ("MASK", "VIRTUAL"):
                vias[name] = vias.get(name, 0) + 1
    return wires, vias


def net_connections(text):
    nets = {}
    for net in text.split(";"):
        name = re.match(r"\s*-\s+(\S+)", net)
        if not name:
            continue
        head = re.split(r"\+\s*(?:ROUTED|USE|SOURCE|FIXED|COVER|WEIGHT)", net, maxsplit=1)[0]
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return nets


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def polygon_area(vertices):
    area = 0
    for i, (x1, y1) in enumerate(vertices):
        x2, y2 = vertices[(i + 1) % len(vertices)]
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_box(design, masters, name):
    component = design["components"][name]
    units = design["units"]
    width, height = masters[component["master"]]["size"]
    width, height = int(round(width * units)), int(round(height * units))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# ------------------------------------------------------------------------------
# Settings of the flow
# ------------------------------------------------------------------------------

def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, value in re.findall(r"^\s*set\s+(\w+)\s+([-\d.]+)\s*$", text, re.M):
            settings.setdefault(name, float(value))
        layers = re.search(r"set_routing_layers\s+.*?-signal\s+(\w+)-(\w+)", text)
        if layers:
            settings["signal_layers"] = (layers.group(1), layers.group(2))
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_outline(report, design, settings):
    die = design["die"]
    units = design["units"]
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    concave = [(x, y) for x, y in die if left < x < right and bottom < y < top]
    is_l = len(die) == 6 and len(concave) == 1 and (right, top) not in die
    report.figure("outline", f"{len(die)} vertices", is_l, "an L, notch upper right")
    if not is_l:
        return None
    notch_x, notch_y = concave[0]
    width, height = (right - left) / units, (top - bottom) / units
    aspect = width / height
    notch_width = (right - notch_x) / (right - left)
    notch_height = (top - notch_y) / (top - bottom)
    report.figure("bounding box", f"{width:.3f} x {height:.3f} um", abs(aspect - settings.get("aspect", 1.6)) < 0.02,
                  f"{settings.get('aspect', 1.6):.2f}:1, now {aspect:.3f}")
    report.figure("notch width", f"{100 * notch_width:.1f}% of the box",
                  abs(notch_width - settings.get("notch_width", 0.40)) < 0.01, f"{100 * settings.get('notch_width', 0.40):.0f}%")
    report.figure("notch height", f"{100 * notch_height:.1f}% of the box",
                  abs(notch_height - settings.get("notch_height", 0.45)) < 0.01, f"{100 * settings.get('notch_height', 0.45):.0f}%")
    return {"left": left, "right": right, "bottom": bottom, "top": top, "notch_x": notch_x, "notch_y": notch_y,
            "notch": (notch_x, notch_y, right, top)}


def cell_and_macro_area(design, masters):
    cells = macros = scan_extra = spares = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or PHYSICAL.match(component["master"]):
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macros += width * height
        elif SPARE.match(name):
            spares += width * height
        else:
            cells += width * height
            # The scan flops, lockup latches and scan output buffers came after
            # the outline was set from the netlist.
            flop = re.match(r"^SDF[HL]x\d_ASAP7_75t_(\w+)$", component["master"])
            if flop:
                plain = masters.get(f"DFFHQNx1_ASAP7_75t_{flop.group(1)}", master)["size"]
                scan_extra += width * height - plain[0] * plain[1]
            elif name.startswith(("scan_lockup_", "scan_out_buffer_")):
                scan_extra += width * height
    return cells, macros, scan_extra, spares


def check_utilization(report, design, masters, outline, settings, tolerance, start_design=None):
    units = design["units"]
    area_l = polygon_area(design["die"]) / units ** 2
    cells, macros, scan_extra, spares = cell_and_macro_area(design, masters)
    target = 100 * settings.get("utilization", 0.53)
    # The start is the floorplan's netlist where its DEF is given; the placed
    # design less its scan additions also holds placement's repair buffers.
    # The spare cells are added after the floorplan and count from the start.
    if start_design is not None:
        start_cells, start_macros, start_scan, start_spares = cell_and_macro_area(start_design, masters)
        start = 100 * (start_cells + start_macros - start_scan + max(spares, start_spares)) / area_l
    else:
        start = 100 * (cells + macros - scan_extra + spares) / area_l
    placed = 100 * (cells + macros + spares) / area_l
    report.figure("L area", f"{area_l:.1f} um2", area_l > 0)
    report.figure("cells, macros", f"{cells:.1f}, {macros:.1f} um2", True)
    report.figure("spare cells", f"{spares:.1f} um2", True, "in the start")
    report.figure("utilization at the start", f"{start:.2f}%", abs(start - target) <= tolerance,
                  f"{target:.0f}% +- {tolerance:g}")
    report.summary["utilization"] = f"start utilization {start:.2f}% ({target:.0f}% +- {tolerance:g})"
    report.figure("utilization placed", f"{placed:.2f}%", True, "scan included")


def check_notch(report, design, masters, outline):
    notch = outline["notch"]
    units = design["units"]
    cells = [name for name, component in design["components"].items()
             if component["origin"] and component["master"] in masters
             and overlaps(cell_box(design, masters, name), notch)]
    report.figure("cells in the notch", str(len(cells)), not cells, "none " + " ".join(cells[:3]))

    rows = 0
    for site, x, y, _, count_x, count_y, step_x, step_y in design["rows"]:
        site_width, site_height = masters.get("__sites__", {}).get(site, (0.054, 0.27))
        box = (int(x), int(y), int(x) + max(int(count_x) - 1, 0) * int(step_x) + int(site_width * units),
               int(y) + max(int(count_y) - 1, 0) * int(step_y) + int(site_height * units))
        rows += overlaps(box, notch)
    report.figure("rows in the notch", str(rows), rows == 0, "none")

    grid = [shape for shape in design["special"] if overlaps(shape[2], notch)]
    report.figure("grid shapes in the notch", str(len(grid)), not grid, "none")
    wires = [shape for shape in design["wires"] if overlaps(shape[2], notch)]
    report.figure("signal wires in the notch", str(len(wires)), not wires, "none")
    pins = [name for name, pin in design["pins"].items() if pin["box"] and overlaps(pin["box"], notch)]
    report.figure("pins in the notch", str(len(pins)), not pins, "none " + " ".join(pins[:3]))


def check_keepouts(report, design, masters, settings):
    units = design["units"]
    halo = int(round(settings.get("halo", 2.0) * units))
    macros = [name for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    boxes = {name: cell_box(design, masters, name) for name in macros}
    intruders = {name: [] for name in macros}
    closest = {name: math.inf for name in macros}
    for name, component in design["components"].items():
        if name in boxes or not component["origin"] or component["master"] not in masters:
            continue
        if PHYSICAL.match(component["master"]):
            continue
        box = cell_box(design, masters, name)
        for macro, macro_box in boxes.items():
            grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlaps(box, grown):
                intruders[macro].append(name)
            gap_x = max(macro_box[0] - box[2], box[0] - macro_box[2], 0)
            gap_y = max(macro_box[1] - box[3], box[1] - macro_box[3], 0)
            closest[macro] = min(closest[macro], max(gap_x, gap_y))
    overlapping = [(a, b) for a in macros for b in macros if a < b and overlaps(boxes[a], boxes[b])]
    report.figure("macros", str(len(macros)), len(macros) > 0)
    report.figure("macro overlaps", str(len(overlapping)), not overlapping, "none")
    bad = [macro for macro in macros if intruders[macro]]
    nearest = min(closest.values()) / units if closest else 0.0
    report.figure("cells inside a macro halo", str(sum(len(v) for v in intruders.values())), not bad,
                  f"none within {halo / units:g} um")
    report.figure("nearest cell to a macro", f"{nearest:.3f} um", nearest >= halo / units)
    for macro in bad[:4]:
        print(f"  {macro}: {len(intruders[macro])} cells, such as {intruders[macro][0]}")


def edge_of(box, outline, tolerance):
    x1, y1, x2, y2 = box
    names = []
    if abs(x1 - outline["left"]) <= tolerance:
        names.append("left")
    if abs(y1 - outline["bottom"]) <= tolerance:
        names.append("bottom")
    if abs(x2 - outline["right"]) <= tolerance and y2 <= outline["notch_y"] + tolerance:
        names.append("right")
    if abs(y2 - outline["notch_y"]) <= tolerance and x1 >= outline["notch_x"] - tolerance:
        names.append("notch horizontal")
    if abs(x2 - outline["notch_x"]) <= tolerance and y1 >= outline["notch_y"] - tolerance:
        names.append("notch vertical")
    if abs(y2 - outline["top"]) <= tolerance and x2 <= outline["notch_x"] + tolerance:
        names.append("top")
    return names


def check_pins(report, design, outline):
    units = design["units"]
    tolerance = 2
    counts = {}
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT") or name in ("VDD", "VSS"):
            continue
        wanted = next((edge for pattern, edge in EDGES if pattern.match(name)), None)
        if wanted is None:
            wrong.append(f"{name} (no interface)")
            continue
        found = edge_of(pin["box"], outline, tolerance) if pin["box"] else []
        if wanted in found:
            counts[wanted] = counts.get(wanted, 0) + 1
        elif found or not pin["box"]:
            wrong.append(f"{name} on {'/'.join(found) or 'no place'}")
        else:
            x1, y1, x2, y2 = pin["box"]
            gap = {"left": x1 - outline["left"], "bottom": y1 - outline["bottom"], "right": outline["right"] - x2,
                   "notch horizontal": outline["notch_y"] - y2, "notch vertical": outline["notch_x"] - x2}[wanted]
            wrong.append(f"{name} {gap / units:.3f} um off the {wanted} edge")
    for _, edge in EDGES:
        report.figure(f"pins on the {edge} edge", str(counts.get(edge, 0)), counts.get(edge, 0) > 0)
    report.figure("pins off their edge", str(len(wrong)), not wrong, "none " + " ".join(wrong[:3]))


def check_macros(report, design, masters, outline, settings):
    units = design["units"]
    components = design["components"]
    halo = settings.get("halo", 2.0) * units
    room = settings.get("pin_channel", 10.0) * units / 2
    positions = {}
    for name, component in components.items():
        if component["origin"] and component["master"] in masters:
            positions[name] = cell_box(design, masters, name)
    macros = {name: box for name, box in positions.items()
              if masters[components[name]["master"]]["class"].startswith("BLOCK")}

    # Cells on the macro's signal nets, by the side of the macro they lie on.
    # Only cells level with the macro count, since logic above or below it
    # says nothing about the way its pins face.
    sides = {name: {"west": 0, "east": 0} for name in macros}
    for net, connections in design["connections"].items():
        members = [(component, pin) for component, pin in connections if component != "PIN"]
        for component, pin in members:
            if component not in macros or pin == "clk":
                continue
            box = macros[component]
            for other, _ in members:
                if other == component or other not in positions or other in macros:
                    continue
                x, y = center(positions[other])
                if box[1] - halo <= y <= box[3] + halo:
                    sides[component]["west" if x < (box[0] + box[2]) / 2 else "east"] += 1

    wrong = []
    for name, box in sorted(macros.items()):
        component = components[name]
        master = masters[component["master"]]
        pin_x = [(r[0] + r[2]) / 2 for use, rects in master["pins"].values() if use == "SIGNAL" for r in rects]
        west = sum(pin_x) / len(pin_x) < master["size"][0] / 2 if pin_x else True
        orient = component["orient"]
        if orient not in ("N", "FN"):
            wrong.append(f"{name} {orient}")
            continue
        faces = "west" if west == (orient == "N") else "east"
        if faces == "west":
            strip = (box[0] - room, box[1], box[0], box[3])
            open_edge = strip[0] >= outline["left"]
        else:
            strip = (box[2], box[1], box[2] + room, box[3])
            limit = outline["notch_x"] if box[3] > outline["notch_y"] else outline["right"]
            open_edge = strip[2] <= limit
        blocked = [other for other, other_box in macros.items() if other != name and overlaps(strip, other_box)]
        if not open_edge or blocked:
            wrong.append(f"{name} pins {faces} against {'the edge' if not open_edge else blocked[0]}")
        elif sides[name]["west" if faces == "east" else "east"] > sides[name][faces]:
            wrong.append(f"{name} pins {faces}, logic {'east' if faces == 'west' else 'west'}")
    report.figure("macros R0 or MY facing logic", f"{len(macros) - len(wrong)} of {len(macros)}", not wrong,
                  " ".join(wrong[:2]))


def check_chains(report, design, masters, outline, chain_file, end_distance, chain_count, leg_tolerance):
    units = design["units"]
    leg_tolerance *= units
    chains = []
    with open(chain_file) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            chains.append((int(fields[0]), fields[1], int(fields[2]), fields[3:]))
    report.figure("scan chains", str(len(chains)), len(chains) == chain_count, str(chain_count))
    if not chains:
        return
    lengths = [length for _, _, length, _ in chains]
    report.figure("scan chain lengths", f"{min(lengths)} to {max(lengths)}", max(lengths) - min(lengths) <= 10,
                  "within 10 flops")
    report.summary["chains"] = f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops ({chain_count}, within 10)"
    # A spare flop counts once a patch has stitched it into a chain.
    listed = {name for _, _, _, order in chains for name in order}
    flops = sum(1 for name, component in design["components"].items()
                if component["master"].startswith("SDF") and (not SPARE.match(name) or name in listed))
    report.figure("scan flops in chains", f"{sum(lengths)} of {flops}", sum(lengths) == flops)

    # Pins and nets of each cell, to follow every link from scan_in to scan_out
    # through any buffers that repair added.
    drivers = {}
    loads = {}
    for net, connections in design["connections"].items():
        for component, pin in connections:
            if component == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
            else:
                loads.setdefault(net, []).append((component, pin))
    pin_net = {}
    for net, connections in design["connections"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net

    # Repair inserts inverter pairs as well as buffers, so a link holds only
    # with an even number of inverters on it.
    def follow(net, inverted=False, seen=0):
        ends = []
        for component, pin in loads.get(net, []):
            if component == "PIN":
                ends.append(("PIN", pin, inverted))
                continue
            master = design["components"][component]["master"]
            stage = re.match(r"^(BUF|HB|INV|CKINV)", master)
            if stage and pin == "A" and seen < 16:
                flips = stage.group(1) in ("INV", "CKINV")
                ends.extend(follow(pin_net.get((component, "Y")), inverted != flips, seen + 1))
            else:
                ends.append((component, pin, inverted))
        return ends

    outside = []
    broken = []
    far = []
    wrong_leg = []
    flop_counts = []
    for chain, leg, length, order in chains:
        if leg not in ("lower", "upper"):
            wrong_leg.append(f"{chain}:{leg}")
        missing = [name for name in order if name not in design["components"]]
        if missing:
            broken.append(f"{chain}: no {missing[0]}")
            continue
        flop_counts.append(sum(1 for name in order if design["components"][name]["master"].startswith("SDF")))
        # Legalization after the stitch can push a flop at the notch corner a
        # few rows over the line between the legs, which the tolerance allows.
        for name in order:
            x, y = center(cell_box(design, masters, name))
            inside = (y < outline["notch_y"] + leg_tolerance if leg == "lower"
                      else x < outline["notch_x"] + leg_tolerance)
            if not inside:
                outside.append(f"{chain}:{name}")
        nodes = [("PIN", f"scan_in[{chain}]")] + [(name, None) for name in order] + [("PIN", f"scan_out[{chain}]")]
        for (source, _), (sink, _) in zip(nodes, nodes[1:]):
            if source == "PIN":
                net = pin_net.get(("PIN", f"scan_in[{chain}]"))
            else:
                pin = "Q" if design["components"][source]["master"].startswith("DLL") else "QN"
                net = pin_net.get((source, pin))
            ends = follow(net) if net else []
            if sink == "PIN":
                ok = ("PIN", f"scan_out[{chain}]", False) in ends
            else:
                pin = "D" if design["components"][sink]["master"].startswith("DLL") else "SI"
                ok = (sink, pin, False) in ends
            if not ok:
                broken.append(f"{chain}: {source} to {sink}")
                break
        head, tail = order[0], order[-1]
        for end, port in ((head, f"scan_in[{chain}]"), (tail, f"scan_out[{chain}]")):
            box = design["pins"].get(port, {}).get("box")
            if not box:
                far.append(f"{port} unplaced")
                continue
            distance = sum(abs(a - b) for a, b in zip(center(cell_box(design, masters, end)), center(box))) / units
            # A chain that starts on another clock starts at that clock's flops.
            starts_foreign = end == head and any(design["components"][name]["master"].startswith("DLL") for name in order)
            if distance > end_distance and not starts_foreign:
                far.append(f"{end} {distance:.1f} um from {port}")
        if re.search(r"[./]first($|[$\\\[])", tail):
            broken.append(f"{chain}: ends on synchronizer stage {tail}")

    if flop_counts and flop_counts != lengths[:len(flop_counts)]:
        broken.append("lengths differ from the flops listed")
    report.figure("scan chains within one leg", f"{len(outside)} flops outside", not outside and not wrong_leg,
                  " ".join((wrong_leg + outside)[:2]))
    report.figure("scan chains connected", f"{len(broken)} faults", not broken, " ".join(broken[:2]))
    report.figure("scan chain ends by their pins", f"{len(far)} beyond {end_distance:g} um", not far, " ".join(far[:2]))
    legs = {leg: sum(1 for _, chain_leg, _, _ in chains if chain_leg == leg) for leg in ("lower", "upper")}
    report.figure("scan chains per leg", f"{legs['lower']} lower, {legs['upper']} upper", True)


def check_layers(report, design, settings, vias):
    layers = settings.get("signal_layers")
    low, high = (layer_number(name) for name in layers) if layers else (None, None)
    report.figure("signal layers in the flow", "-".join(layers) if layers else "not set",
                  low is not None and high is not None and 1 <= low and high <= 7, "within M1-M7")

    wires, placed_vias = design["layer_shapes"]
    counts = dict(wires)
    unknown = []
    for name, count in placed_vias.items():
        metals = [layer for layer in design["vias"].get(name) or vias.get(name, []) if layer_number(layer)]
        if not metals:
            unknown.append(name)
            continue
        top = max(metals, key=layer_number)
        counts[top] = counts.get(top, 0) + count
    above = sum(count for layer, count in counts.items() if (layer_number(layer) or 99) > 7)
    listing = ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts, key=lambda name: layer_number(name) or 99))
    print(f"  signal shapes by top layer: {listing or 'none'}")
    report.figure("signal vias of unknown layers", str(len(unknown)), not unknown, " ".join(unknown[:3]))
    report.figure("signal shapes above M7", str(above), above == 0, "none, M1 to M7 only")
    report.summary["layers"] = f"{above} signal shapes above M7 (none allowed)"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", default=None)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--utilization-tolerance", type=float, default=1.0)
    parser.add_argument("--end-distance", type=float, default=30.0)
    parser.add_argument("--chain-count", type=int, default=32)
    parser.add_argument("--leg-tolerance", type=float, default=1.0)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    report = Report(read_pending(args.pending))
    subject = os.path.basename(args.def_file)
    try:
        masters, sites, vias = read_lefs(args.lef if args.lef else sorted(glob.glob(KIT_LEFS)))
        masters["__sites__"] = sites
        design = read_def(args.def_file)
        settings = read_settings(args.settings)
        unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
        report.figure("cells with a view", f"{len(unknown)} without", not unknown, " ".join(unknown[:3]))

        outline = check_outline(report, design, settings)
        if outline:
            start_design = read_def(args.start_def) if args.start_def else None
            check_utilization(report, design, masters, outline, settings, args.utilization_tolerance,
                              start_design)
            check_notch(report, design, masters, outline)
            check_keepouts(report, design, masters, settings)
            check_pins(report, design, outline)
            check_macros(report, design, masters, outline, settings)
            check_chains(report, design, masters, outline, args.chains, args.end_distance, args.chain_count,
                         args.leg_tolerance)
        check_layers(report, design, settings, vias)
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        print(f"floorplan check, {subject}: cannot run ({error!r}): FAIL")
        return 1

    # The last line holds the main figures against their targets.
    report.close()
    figures = ", ".join(report.summary[key] for key in ("utilization", "chains", "layers") if key in report.summary)
    met = f"{report.count - len(report.misses) - len(report.used)} of {report.count} figures met"
    if report.used:
        met += f", {len(report.used)} pending"
    if report.misses:
        print(f"floorplan check, {subject}: {figures}, {met}, missed: {', '.join(report.misses)}: FAIL")
        return 1
    # A listed miss lets work land but is no pass.
    print(f"floorplan check, {subject}: {figures}, {met}: {'pending' if report.used else 'pass'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
