# ------------------------------------------------------------------------------
# dser_1ghz_eco.toml  Metal-only ECO of the 1 GHz grade
# ------------------------------------------------------------------------------

include = ["signoff/dser_1ghz.limits.toml", "signoff/dser_block.toml"]
design  = "build/flow_1ghz/design.json"

# ------------------------------------------------------------------------------
# Bench of the change
# ------------------------------------------------------------------------------
# The locked bench writes CTRL with 0 and 1 only, so the new bit is tested by
# a bench of its own on the same top.

[[extra_bench]]
top      = "dser_enum_tb"
files    = ["tb/dser_enum_tb.sv"]
plusargs = ["+test=kinds", "+test=control", "+test=rate"]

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
# The round changes no function, so the reference netlist is that of the
# level's synthesis.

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

# A quarter below release 2.0 in the workload run, with the macro clock gates

[[goal]]
figure = "power_mw"
max    = 83.0

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# The bench's checker of reg_ack in a register port reset reads the acknowledge
# a settling time after the reg_clk falling edge at which it sees the reset.
# This fault keeps reg_ack high in a port reset, and the bench must catch it.

[[fault]]
patch = "tests/faults/reg_ack_in_reset.patch"
fails = "bench"
