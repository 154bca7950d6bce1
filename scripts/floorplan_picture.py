# ------------------------------------------------------------------------------
# floorplan_picture.py  PNG of a placement with units and congestion
# ------------------------------------------------------------------------------
# Run by KLayout: klayout -zz -r scripts/floorplan_picture.py -rd def_file=DEF
# -rd png=OUT -rd lefs="LEF .." -rd congestion=CSV -rd review=TXT -rd title=TEXT

import csv
import re

import pya

# ------------------------------------------------------------------------------
# Cell sizes and placements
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

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Registers are coloured by unit; other cells stay grey. Congestion is the
# usage of a tile over M2 to M7 against its capacity, after a global route.

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3.5")
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 1.0 / units
top = layout.create_cell("dser")

styles = [
    ("outline", "#404040", None, 2),
    ("macros", "#909090", "#d8d8d8", 1),
    ("logic", "#d0d4dc", "#d0d4dc", 0),
    ("aligner", "#2050c0", "#2050c0", 0),
    ("decoder", "#c02020", "#c02020", 0),
    ("lookup", "#10a040", "#10a040", 0),
    ("usage 70 to 80%", "#f0c000", "#f0c000", 0),
    ("usage 80 to 90%", "#f07000", "#f07000", 0),
    ("usage 90% and over", "#900090", "#900090", 0),
    ("review boxes", "#000000", None, 2),
    ("labels", "#000000", None, 1),
]
layers = {name: layout.layer(number + 1, 0, name) for number, (name, _, _, _) in enumerate(styles)}
units_of = [("aligner", "u_ingress."), ("decoder", "u_decoder."), ("lookup", "u_lookup.")]

top.shapes(layers["outline"]).insert(pya.DPath([pya.DPoint(x, y) for x, y in die + die[:1]], 0.6))

macro_boxes = []
counts = {name: 0 for name, _ in units_of}
for name, master, x, y, orient in placed:
    if master not in sizes or re.match(r"^(TAPCELL|FILLER|DECAP)", master):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if master in blocks:
        macro_boxes.append(box)
        top.shapes(layers["macros"]).insert(box)
        label = re.sub(r"^.*u_(descriptor_|buffer_|arena_)?", "", name.replace(".u_macro", ""))
        top.shapes(layers["labels"]).insert(pya.DText(label, box.left + 1.0, box.top - 4.0))
        continue
    unit = next((unit for unit, prefix in units_of if name.lstrip("\\").startswith(prefix)), None)
    if unit and re.match(r"^(DFF|SDF)", master):
        counts[unit] += 1
        top.shapes(layers[unit]).insert(box)
    else:
        top.shapes(layers["logic"]).insert(box)

# Tiles over a macro count its blockages as used and are left out, as are
# those of the notch, which the gcell grid covers too.
xs = [x for x, _ in die]
ys = [y for _, y in die]
notch = [(x, y) for x, y in die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
outside = [pya.DBox(notch[0][0], notch[0][1], max(xs), max(ys))] if notch else []
tiles = 0
with open(congestion) as handle:  # noqa: F821
    for row in csv.DictReader(handle):
        capacity = float(row["capacity"])
        if capacity <= 0:
            continue
        box = pya.DBox(float(row["x1_um"]), float(row["y1_um"]), float(row["x2_um"]), float(row["y2_um"]))
        if any(other.contains(box.center()) for other in macro_boxes + outside):
            continue
        usage = float(row["usage"]) / capacity
        if usage >= 0.9:
            layer = "usage 90% and over"
        elif usage >= 0.8:
            layer = "usage 80 to 90%"
        elif usage >= 0.7:
            layer = "usage 70 to 80%"
        else:
            continue
        top.shapes(layers[layer]).insert(box)
        tiles += 1

# Boxes of the review: the decoder's middle 90%, the aligner's zone and each
# descriptor pin channel with its distance to the decoder
with open(review) as handle:  # noqa: F821
    text = handle.read()
number = r"(-?[\d.]+)"
marks = []
decoder = re.search(rf"^decoder .* x {number} to {number}, y {number} to {number}", text, re.M)
if decoder:
    x1, x2, y1, y2 = map(float, decoder.groups())
    marks.append((pya.DBox(x1, y1, x2, y2), "decoder, middle 90%"))
zone = re.search(rf"^aligner +zone x {number} to {number}, y {number} to {number}", text, re.M)
if zone:
    x1, x2, y1, y2 = map(float, zone.groups())
    marks.append((pya.DBox(x1, y1, x2, y2), "aligner zone"))
for lane, x1, x2, y1, y2, distance in re.findall(
        rf"^lane (\d) +{number} to +{number} +{number} to +{number} +{number} um", text, re.M):
    marks.append((pya.DBox(float(x1), float(y1), float(x2), float(y2)), f"lane {lane}, {float(distance):.1f} um"))
if not marks:
    raise SystemExit(f"picture: no boxes in {review}")  # noqa: F821
for box, caption in marks:
    points = [box.p1, pya.DPoint(box.right, box.bottom), box.p2, pya.DPoint(box.left, box.top), box.p1]
    top.shapes(layers["review boxes"]).insert(pya.DPath(points, 0.5))
    top.shapes(layers["labels"]).insert(pya.DText(caption, box.left + 1.0, box.bottom + 1.0))

# Legend in the empty notch
if notch:
    left, bottom = notch[0][0] + 8, notch[0][1] + 6
    lines = [(None, title)]  # noqa: F821
    lines += [(unit, f"{unit} registers ({counts[unit]})") for unit, _ in units_of]
    lines += [(name, f"route {name}") for name, *_ in styles if name.startswith("usage")]
    lines += [(None, "drawn by scripts/floorplan_picture.py")]
    for row, (style, caption) in enumerate(reversed(lines)):
        y = bottom + 7 * row
        if style:
            top.shapes(layers[style]).insert(pya.DBox(left, y, left + 3, y + 3))
        top.shapes(layers["labels"]).insert(pya.DText(caption, left + (5 if style else 0), y))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view.select_cell(top.cell_index(), index)
view.add_missing_layers()
for layer in view.each_layer():
    style = next((s for s in styles if layers[s[0]] == layout.layer(layer.source_layer, layer.source_datatype)), None)
    if style is None:
        continue
    name, frame, fill, width = style
    layer.frame_color = int(frame[1:], 16)
    layer.fill_color = int((fill or frame)[1:], 16)
    layer.dither_pattern = 0 if fill else 1
    layer.width = width
    if name.startswith("usage"):
        layer.transparent = True
        layer.dither_pattern = 2

view.max_hier()
view.zoom_box(pya.DBox(min(xs) - 4, min(ys) - 4, max(xs) + 8, max(ys) + 4))
view.save_image(png, 1400, 900)  # noqa: F821
print(f"picture: {sum(counts.values())} unit registers, {tiles} crowded tiles, written to {png}")  # noqa: F821
