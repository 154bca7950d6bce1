# ------------------------------------------------------------------------------
# spares_picture.py  PNG of the layout with its spare clusters marked
# ------------------------------------------------------------------------------
# Run by KLayout: klayout -zz -r flow/spares_picture.py -rd def_file=DEF
# -rd png=OUT -rd lefs="LEF .." -rd plan=CLUSTERS -rd title=TEXT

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

extra = set()
with open(plan) as handle:  # noqa: F821
    for line in handle:
        fields = line.split()
        if len(fields) >= 2 and not fields[0].startswith("#") and fields[1] == "extra":
            extra.add(fields[0])

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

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
    ("logic", "#b8c4d8", "#b8c4d8", 0),
    ("grid clusters", "#c00000", "#e00000", 2),
    ("extra clusters", "#d07000", "#ff9900", 2),
    ("labels", "#000000", None, 1),
]
layers = {name: layout.layer(number + 1, 0, name) for number, (name, _, _, _) in enumerate(styles)}

top.shapes(layers["outline"]).insert(pya.DPath([pya.DPoint(x, y) for x, y in die + die[:1]], 0.6))

# ------------------------------------------------------------------------------
# Cells and clusters
# ------------------------------------------------------------------------------

clusters = {}
for name, master, x, y, orient in placed:
    if master not in sizes or re.match(r"^(TAPCELL|FILLER|DECAP)", master):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    spare = re.match(r"^spare_(\d\d)_", name)
    if spare:
        clusters[spare.group(1)] = clusters.get(spare.group(1), pya.DBox()) + box
    elif master in blocks:
        top.shapes(layers["macros"]).insert(box)
    else:
        top.shapes(layers["logic"]).insert(box)

# Each cluster is drawn as its bounding box, widened so that it shows at
# the picture's scale, with its number beside it.
for number, box in sorted(clusters.items()):
    layer = layers["extra clusters" if number in extra else "grid clusters"]
    top.shapes(layer).insert(box.enlarged(1.2, 1.2))
    top.shapes(layers["labels"]).insert(pya.DText(number, box.right + 1.4, box.bottom))

# Legend in the empty notch
xs = [x for x, _ in die]
ys = [y for _, y in die]
notch = [(x, y) for x, y in die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
if notch:
    left, bottom = notch[0][0] + 8, notch[0][1] + 10
    lines = [(None, title), ("grid clusters", f"grid cluster ({len(clusters) - len(extra)})"),  # noqa: F821
             ("extra clusters", f"extra cluster in dense logic ({len(extra)})"),
             (None, "drawn by flow/spares_picture.py")]
    for row, (style, caption) in enumerate(reversed(lines)):
        y = bottom + 8 * row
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
    _, frame, fill, width = style
    layer.frame_color = int(frame[1:], 16)
    layer.fill_color = int((fill or frame)[1:], 16)
    layer.dither_pattern = 0 if fill else 1
    layer.width = width

view.max_hier()
view.zoom_box(pya.DBox(min(xs) - 4, min(ys) - 4, max(xs) + 8, max(ys) + 4))
view.save_image(png, 1400, 900)  # noqa: F821
print(f"picture: {len(clusters)} clusters, {len(extra)} extra, written to {png}")  # noqa: F821
