# ------------------------------------------------------------------------------
# gds.py  GDS of the block from its DEF and the kit's cells
# ------------------------------------------------------------------------------
# Run by KLayout: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds=OUT -rd lefs="LEF .."

import fnmatch
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "dser"


# KLayout ends with status 0 on SystemExit, so a fault is printed and the
# script leaves with status 1.
def fail(text):
    print(text)
    sys.exit(1)


# The SRAM views of the kit have no layout, so they stay empty cells that the
# decks take as black boxes.
empty_allowed = ["fakeram*"]

# ------------------------------------------------------------------------------
# DEF with the kit's layer map
# ------------------------------------------------------------------------------
# The technology file names its LEFs relative to the DEF, so absolute paths
# replace them, or the GDS would lose its vias.

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
if not layout.has_cell(top_name):
    fail(f"gds: no cell {top_name} in {def_file}")  # noqa: F821

# ------------------------------------------------------------------------------
# Cell layouts in place of their abstracts
# ------------------------------------------------------------------------------
# Every cell but the top and the vias that the DEF reader made loses its LEF
# shapes, and the kit's GDS then fills it. The cells stay instances.

for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()

for name in sorted(os.listdir(os.path.join(platform, "gds"))):
    if name.endswith(".gds"):
        layout.read(os.path.join(platform, "gds", name))

# ------------------------------------------------------------------------------
# Top cell alone, with what it instantiates
# ------------------------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

empty = []
for cell in merged.each_cell():
    if cell.name != top_name and cell.is_empty():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed):
            empty.append(cell.name)
if empty:
    fail(f"gds: {len(empty)} cells have no layout, such as {' '.join(sorted(empty)[:5])}")

merged.write(gds)  # noqa: F821
print(f"gds: {top_name} with {merged.cells()} cells written to {gds}")  # noqa: F821
