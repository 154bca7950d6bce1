# ------------------------------------------------------------------------------
# eco_picture.py  PNG of the spares and nets of a metal-only round
# ------------------------------------------------------------------------------
# Run by KLayout: klayout -zz -r flow/eco_picture.py -rd def_file=DEF
# -rd png=OUT -rd lefs="LEF .." -rd plan=PATCH -rd title=TEXT

import os
import re
import sys

import pya


# KLayout ends with status 0 on SystemExit with a message, so every fault
# exits through sys.exit with a status of 1.
def fail(text):
    print(f"picture: {text}")
    sys.exit(1)


# The round's log lies beside its DEF, and it names every net that the
# router laid again, the tie nets of the used spares included.
log_file = os.path.join(os.path.dirname(def_file), "eco.log")  # noqa: F821

# ------------------------------------------------------------------------------
# Patch and round log
# ------------------------------------------------------------------------------

patch_cells = []
with open(plan) as handle:  # noqa: F821
    for number, line in enumerate(handle, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "net" and len(words) == 2:
            continue
        if words[0] == "connect" and len(words) == 4:
            patch_cells.append(words[1])
        elif words[0] == "disconnect" and len(words) == 3:
            patch_cells.append(words[1])
        else:
            fail(f"{plan} line {number}: unknown statement {line.strip()}")  # noqa: F821
patch_cells = list(dict.fromkeys(patch_cells))
if not patch_cells:
    fail(f"{plan} names no cell")  # noqa: F821

touched = {}
applied = None
with open(log_file) as handle:
    for line in handle:
        match = re.match(r"^eco: touched net (\S+)\s+driver (\S+)", line)
        if match:
            touched[match.group(1)] = match.group(2)
        match = re.match(r"^eco: \d+ statements from (\S+)", line)
        if match:
            applied = match.group(1)
if not touched:
    fail(f"{log_file} has no touched net")
if applied is None or os.path.abspath(applied) != os.path.abspath(plan):  # noqa: F821
    fail(f"{log_file} is the round of {applied}, not of {plan}")  # noqa: F821

# ------------------------------------------------------------------------------
# Cell sizes, placements and the touched nets' wires
# ------------------------------------------------------------------------------

sizes = {}
blocks = set()
for path in lefs.split():  # noqa: F821
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS\s+BLOCK", match.group(2)):
            blocks.add(match.group(1))

with open(def_file) as handle:  # noqa: F821
    text = handle.read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [(int(x) / units, int(y) / units)
       for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA(.*?);", text, re.S | re.M).group(1))]
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M).group(1)
placed = re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components)
nets_text = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M).group(1)

cells = {}
for name, master, x, y, orient in placed:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cells[name] = (master, pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
missing = [name for name in patch_cells if name not in cells]
if missing:
    fail(f"{def_file} has no placed cell {' '.join(missing)}")  # noqa: F821


def net_routes(name):
    """Wire segments, patches and vias of one net as (layer, points) and (via, point)."""
    match = re.search(rf"^\s*-\s+{re.escape(name)}\s(.*?);\s*$", nets_text, re.S | re.M)
    if not match:
        fail(f"{def_file} has no net {name}")  # noqa: F821
    body = match.group(1)
    routed = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\s(.*)", body, re.S)
    if not routed:
        return [], []
    tokens = re.findall(r"\(|\)|[^\s()]+", re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY)\b", routed.group(1))[0])
    wires, vias = [], []
    layer, points, last = None, [], None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "NEW":
            if layer and len(points) > 1:
                wires.append((layer, points))
            layer, points = tokens[position + 1], []
            position += 2
            continue
        if layer is None:
            layer = token
            position += 1
            continue
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            last = (x, y)
            points.append(last)
            position = close + 1
        elif token == "RECT":
            close = tokens.index(")", position)
            dx1, dy1, dx2, dy2 = (int(value) / units for value in tokens[position + 2:close])
            wires.append((layer, [pya.DBox(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)]))
            position = close + 1
        elif token in ("MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL"):
            position += 1 if token in ("TAPER", "VIRTUAL") else 2
        else:
            vias.append((token, last))
            position += 1
    if layer and len(points) > 1:
        wires.append((layer, points))
    return wires, vias


routes = {name: net_routes(name) for name in touched}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "2.5")
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 1.0 / units
top = layout.create_cell("dser")

styles = [
    ("outline", "#404040", None, 2),
    ("macros", "#909090", "#d8d8d8", 1),
    ("logic", "#c8d0e0", "#c8d0e0", 0),
    ("window", "#2060c0", None, 2),
    ("cells", "#8090a8", "#e4e8f0", 1),
    ("wires", "#0040c0", "#3070ff", 1),
    ("vias", "#002060", "#002060", 1),
    ("spares used", "#c00000", "#e00000", 2),
    ("cells patched", "#d07000", "#ff9900", 2),
    ("labels", "#000000", None, 1),
]
layers = {name: layout.layer(number + 1, 0, name) for number, (name, _, _, _) in enumerate(styles)}

top.shapes(layers["outline"]).insert(pya.DPath([pya.DPoint(x, y) for x, y in die + die[:1]], 0.6))


def cell_style(name):
    return "spares used" if re.match(r"^spare_\d+_", name) else "cells patched"


# ------------------------------------------------------------------------------
# Whole block
# ------------------------------------------------------------------------------
# The patched cells are a few microns across, so each is marked by a box
# widened to show at the block's scale.

for name, (master, box) in cells.items():
    if name in patch_cells or re.match(r"^(TAPCELL|FILLER|DECAP)", master):
        continue
    top.shapes(layers["macros" if master in blocks else "logic"]).insert(box)
for name in patch_cells:
    top.shapes(layers[cell_style(name)]).insert(cells[name][1].enlarged(1.5, 1.5))

# ------------------------------------------------------------------------------
# Magnified window in the notch
# ------------------------------------------------------------------------------
# The window holds the patched cells and every touched wire near them, with
# the cells around them. A tie net spans its cluster, so its wires count only
# where they lie within 4 um of a patched cell.

window = pya.DBox()
for name in patch_cells:
    window += cells[name][1]
near = window.enlarged(4.0, 4.0)
for wires, vias in routes.values():
    for _, points in wires:
        for point in points:
            box = point if isinstance(point, pya.DBox) else pya.DBox(point[0], point[1], point[0], point[1])
            if near.overlaps(box) or near.contains(box.center()):
                window += box
window = window.enlarged(1.5, 1.5)

xs = [x for x, _ in die]
ys = [y for _, y in die]
notch = [(x, y) for x, y in die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
if not notch:
    fail("the outline has no notch for the magnified window")
notch_box = pya.DBox(notch[0][0], notch[0][1], max(xs), max(ys))
frame = pya.DBox(notch_box.left + 6, notch_box.bottom + 6, notch_box.right - 6, notch_box.top - 6)
scale = min(frame.width() / window.width(), frame.height() / window.height())
inset = pya.DCplxTrans(scale, 0, False, frame.center().x - window.center().x * scale,
                       frame.center().y - window.center().y * scale)

top.shapes(layers["window"]).insert(pya.DPath([window.p1, pya.DPoint(window.right, window.bottom), window.p2,
                                               pya.DPoint(window.left, window.top), window.p1], 0.5))
shown = inset * window
shown_region = pya.Region(shown.to_itype(layout.dbu))
top.shapes(layers["window"]).insert(pya.DPath([shown.p1, pya.DPoint(shown.right, shown.bottom), shown.p2,
                                               pya.DPoint(shown.left, shown.top), shown.p1], 0.5))
top.shapes(layers["window"]).insert(pya.DPath([window.center(), pya.DPoint(shown.left, shown.bottom)], 0.3))

labelled = []
for name, (master, box) in cells.items():
    if not window.overlaps(box) or re.match(r"^(TAPCELL|FILLER|DECAP)", master):
        continue
    style = cell_style(name) if name in patch_cells else "cells"
    top.shapes(layers[style]).insert((inset * (box & window)).enlarged(-0.3, -0.3))
    if name in patch_cells:
        labelled.append((name, inset * box))

# Labels on the side away from the frame, moved apart where cells stack. They
# must stay in the notch, outside the outline, so they are left out where they
# would not fit, and the cells are then named only in the list beside the block.
taken = []
labels = []
for name, box in sorted(labelled, key=lambda item: -item[1].bottom):
    right_side = box.center().x > shown.center().x
    y = box.bottom
    while any(side == right_side and abs(y - other) < 3.0 for side, other in taken):
        y -= 3.0
    taken.append((right_side, y))
    label = pya.DText(name, box.left - 1.0 if right_side else box.right + 1.0, y)
    if right_side:
        label.halign = pya.HAlign.HAlignRight
    labels.append(label)
label_room = notch_box.enlarged(-1.0, -1.0)
labels_fit = all(label_room.contains(pya.DPoint(label.x, label.y)) for label in labels)
if labels_fit:
    for label in labels:
        top.shapes(layers["labels"]).insert(label)

for net, (wires, vias) in routes.items():
    for layer, points in wires:
        if isinstance(points[0], pya.DBox):
            top.shapes(layers["wires"]).insert(pya.Region((inset * points[0]).to_itype(layout.dbu)) & shown_region)
            continue
        # Drawn 0.8 um wide in the picture, far wider than drawn on the mask
        path = inset * pya.DPath([pya.DPoint(x, y) for x, y in points], 0.8 / scale)
        top.shapes(layers["wires"]).insert(pya.Region(path.to_itype(layout.dbu)) & shown_region)
    for via, (x, y) in vias:
        if window.contains(pya.DPoint(x, y)):
            centre = inset * pya.DPoint(x, y)
            top.shapes(layers["vias"]).insert(pya.DBox(centre.x - 0.4, centre.y - 0.4, centre.x + 0.4, centre.y + 0.4))

# ------------------------------------------------------------------------------
# Title and legend
# ------------------------------------------------------------------------------

# Title, legend and lists stand in columns right of the block, outside the
# outline, however many nets a patch touches.

used = [name for name in patch_cells if cell_style(name) == "spares used"]
others = [name for name in patch_cells if cell_style(name) != "spares used"]
lines = [
    (None, title),  # noqa: F821
    (None, ""),
    ("spares used", f"spare used ({len(used)})"),
    ("cells patched", f"other cell patched ({len(others)})"),
    ("wires", f"touched net ({len(touched)})"),
    ("window", f"window at {scale:.0f}x"),
    (None, ""),
    (None, "touched nets"),
] + [(None, "  " + name) for name in sorted(touched)] + [(None, ""), (None, "cells patched")] \
    + [(None, "  " + name) for name in patch_cells]

line_pitch = 5.0
char_width = 1.8
rows = int((max(ys) - min(ys)) // line_pitch)
columns = [lines[start:start + rows] for start in range(0, len(lines), rows)]
left = max(xs) + 10
for column in columns:
    y = max(ys) - line_pitch
    for style, caption in column:
        if style:
            top.shapes(layers[style]).insert(pya.DBox(left, y, left + 3, y + 3))
        top.shapes(layers["labels"]).insert(pya.DText(caption, left + (5 if style else 0), y))
        y -= line_pitch
    left += 8 + char_width * max(len(caption) + (3 if style else 0) for style, caption in column)
panel_right = left

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view.select_cell(top.cell_index(), index)
view.add_missing_layers()
for layer in view.each_layer():
    style = next((s for s in styles if layers[s[0]] == layout.layer(layer.source_layer, layer.source_datatype)), None)
    if style is None:
        continue
    _, frame_color, fill, width = style
    layer.frame_color = int(frame_color[1:], 16)
    layer.fill_color = int((fill or frame_color)[1:], 16)
    layer.dither_pattern = 0 if fill else 1
    layer.width = width

view.max_hier()
shown_box = pya.DBox(min(xs) - 4, min(ys) - 4, panel_right, max(ys) + 4)
view.zoom_box(shown_box)
view.save_image(png, int(round(900 * shown_box.width() / shown_box.height())), 900)  # noqa: F821
print(f"picture: {len(used)} spares and {len(others)} other cells patched, {len(touched)} nets touched, "
      f"window {window.width():.1f} x {window.height():.1f} um, "
      f"{'labels in the window' if labels_fit else 'cells named in the list only'}, written to {png}")  # noqa: F821
