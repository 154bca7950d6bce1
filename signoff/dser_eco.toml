# ------------------------------------------------------------------------------
# dser_eco.toml  Metal-only ECO of the 850 MHz grade
# ------------------------------------------------------------------------------

include = ["signoff/dser.limits.toml", "signoff/dser_block.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
# The netlist of synthesis is that of the release, since the round changes no
# function.

[files]
synth = "build/flow/synth/dser.v"
def   = "build/eco/eco.def"
gds   = "build/eco/eco.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# The round changes metal only, so every cell, fill included, and every pin
# must stand as in the final layout it started from.

[frozen]
start = "build/flow/11_final.def"
keep  = ["base_layers", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# A quarter below release 2.0 in the workload run, with the macro clock gates

[[goal]]
figure = "power_mw"
max    = 76.0
