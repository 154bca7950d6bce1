# ------------------------------------------------------------------------------
# dser_1ghz.toml  Sign-off configuration of the 1 GHz speed grade
# ------------------------------------------------------------------------------

include = ["signoff/dser_1ghz.limits.toml", "signoff/dser_block.toml"]
design  = "build/flow_1ghz/design.json"

# ------------------------------------------------------------------------------
# Enum kind bench
# ------------------------------------------------------------------------------
# CTRL[2] enum_kind, its register rules and its decode rate, beside the
# specification's bench

[[extra_bench]]
top      = "dser_enum_tb"
files    = ["tb/dser_enum_tb.sv"]
plusargs = ["+test=kinds", "+test=control", "+test=rate"]

# ------------------------------------------------------------------------------
# Window bench
# ------------------------------------------------------------------------------
# Fields of every length from 2 to 15 bytes at every window position, each
# message decoded from a full byte buffer, with its decode cycles against the
# window rule of the specification at the lane count that ID gives

[[extra_bench]]
top      = "dser_window_tb"
files    = ["tb/dser_window_tb.sv"]
plusargs = ["+test=directed", "+test=random"]

# ------------------------------------------------------------------------------
# Read-back bench
# ------------------------------------------------------------------------------
# Chains of children that end at one offset, with each child's word 0 in its
# parent's bank and in the next bank, and the LEN cycles of each pair compared

[[extra_bench]]
top      = "dser_readback_tb"
files    = ["tb/dser_readback_tb.sv"]
plusargs = ["+test=chains"]

# ------------------------------------------------------------------------------
# Release bench
# ------------------------------------------------------------------------------
# An errored message over the whole arena with the next message right behind
# it, whose unwritten words lie on the released words and must drain as zero

[[extra_bench]]
top      = "dser_release_tb"
files    = ["tb/dser_release_tb.sv"]
plusargs = ["+test=whole_arena", "+test=busy_bank"]

# ------------------------------------------------------------------------------
# Memory test bench
# ------------------------------------------------------------------------------
# Two memory tests with every macro returning the inverted word in its write
# cycles, which the test must not compare, and table reads after each test

[[extra_bench]]
top      = "dser_march_tb"
files    = ["tb/dser_march_tb.sv"]
plusargs = ["+test=write_cycles +sram_write_inverted"]

# ------------------------------------------------------------------------------
# Register access bench
# ------------------------------------------------------------------------------
# Register requests that wait through rst_n, requests held on the port through
# reg_rst_n in every cycle up to their acknowledge, a request held through a
# second reg_rst_n after another was given up at the first, and a DEST_SIZE
# write alone

[[extra_bench]]
top      = "dser_access_tb"
files    = ["tb/dser_access_tb.sv"]
plusargs = ["+test=core_reset_wait", "+test=reg_reset_hold", "+test=size_alone",
            "+test=double_reset"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The functional and memory test constraints take the core period and port
# budgets of the grade that DSER_GRADE names. Scan shift has no grade.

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

[files]
synth = "build/flow_1ghz/synth/dser.v"
def   = "build/flow_1ghz/11_final.def"
gds   = "build/flow_1ghz/dser.gds"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# A quarter below release 2.0 in the workload run, with the macro clock gates

[[goal]]
figure = "power_mw"
max    = 83.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Box of the L set at the 5.0 RTL freeze (272.160 x 170.100 um at 53% starting
# utilization), which never grows

[[goal]]
figure = "die_area_um2"
max    = 46295.0

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# The bench's checker of reg_ack in a register port reset reads the acknowledge
# a settling time after the reg_clk falling edge at which it sees the reset.
# This fault keeps reg_ack high in a port reset, and the bench must catch it.

[[fault]]
patch = "tests/faults/reg_ack_in_reset.patch"
fails = "bench"
