# ------------------------------------------------------------------------------
# dser.toml  Sign-off configuration of the Dunbarton-DSER block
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

[files]
synth = "build/flow/synth/dser.v"
def   = "build/flow/11_final.def"
gds   = "build/flow/dser.gds"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# A quarter below release 2.0 in the workload run, with the macro clock gates

[[goal]]
figure = "power_mw"
max    = 76.0
