# ------------------------------------------------------------------------------
# gds.py  GDS of the block from its DEF and the kit's cells
# ------------------------------------------------------------------------------
# Run by KLayout: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds=OUT -rd lefs="LEF .."

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ------------------------------------------------------------------------------
# Reader options of the kit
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

# ------------------------------------------------------------------------------
# Cells of the kit in place of their abstracts
# ------------------------------------------------------------------------------

for name in sorted(os.listdir(os.path.join(platform, "gds"))):
    layout.read(os.path.join(platform, "gds", name))

if not [cell for cell in layout.top_cells() if cell.name == "dser"]:
    raise SystemExit("gds: no top cell dser after the merge")
layout.write(gds)  # noqa: F821
