# ------------------------------------------------------------------------------
# dser3_eco.toml  Metal-only ECO of the three-lane level
# ------------------------------------------------------------------------------

include = ["signoff/dser3.limits.toml", "signoff/dser_block.toml"]
design  = "build/flow3/design.json"

# ------------------------------------------------------------------------------
# Benches beside the specification's
# ------------------------------------------------------------------------------
# The same benches as the level's own sign-off, so the round is held to the
# same mutant and coverage figures.

[[extra_bench]]
top      = "dser_enum_tb"
files    = ["tb/dser_enum_tb.sv"]
plusargs = ["+test=kinds", "+test=control", "+test=rate"]

[[extra_bench]]
top      = "dser_window_tb"
files    = ["tb/dser_window_tb.sv"]
plusargs = ["+test=directed", "+test=random"]

[[extra_bench]]
top      = "dser_readback_tb"
files    = ["tb/dser_readback_tb.sv"]
plusargs = ["+test=chains"]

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
# The round changes no function, so the reference netlist is that of the
# level's synthesis.

[files]
synth = "build/flow3/synth/dser.v"
def   = "build/eco3/eco.def"
gds   = "build/eco3/eco.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# The round changes metal only, so every cell, fill included, and every pin
# must stand as in the final layout it started from.

[frozen]
start = "build/flow3/11_final.def"
keep  = ["base_layers", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Metal-only round
# ------------------------------------------------------------------------------
# The round adds, removes, resizes and moves no cell. It reroutes the nets
# that the patch touches (the patch's own nets, the nets whose pins it moves
# and the tie nets of the spares it frees) and a few neighbours that the
# router moves to clear its violations. The trial patch touches 4 nets (the
# cut net, the two new nets and the cluster's tie net), and the bound leaves
# 10 for neighbours.

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 14

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The level has no power target of its own, so its power is recorded without
# a bound.

[[goal]]
figure = "power_mw"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# The bench's checker of reg_ack in a register port reset reads the acknowledge
# a settling time after the reg_clk falling edge at which it sees the reset.
# This fault keeps reg_ack high in a port reset, and the bench must catch it.

[[fault]]
patch = "tests/faults/reg_ack_in_reset.patch"
fails = "bench"
