# ------------------------------------------------------------------------------
# dser_1ghz_eco.toml  Metal-only ECO of the 1 GHz grade
# ------------------------------------------------------------------------------

include = ["signoff/dser_1ghz.limits.toml", "signoff/dser_block.toml"]
design  = "build/flow_1ghz/design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { DSER_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]
vars = { DSER_GRADE = "1ghz" }

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
# The netlist of synthesis is that of the release, since the round changes no
# function.

[files]
synth = "build/flow_1ghz/synth/dser.v"
def   = "build/eco_1ghz/eco.def"
gds   = "build/eco_1ghz/eco.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# The round changes metal only, so every cell, fill included, and every pin
# must stand as in the final layout it started from.

[frozen]
start = "build/flow_1ghz/11_final.def"
keep  = ["base_layers", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# A quarter below release 2.0 in the workload run, with the macro clock gates

[[goal]]
figure = "power_mw"
max    = 83.0
