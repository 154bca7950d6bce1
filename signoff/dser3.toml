# ------------------------------------------------------------------------------
# dser3.toml  Sign-off configuration of the three-lane derivative
# ------------------------------------------------------------------------------

include = ["signoff/dser3.limits.toml", "signoff/dser_block.toml"]
design  = "build/flow3/design.json"

# ------------------------------------------------------------------------------
# Benches beside the specification's
# ------------------------------------------------------------------------------
# The level's own design file names the three-lane copy of the specification's
# bench. The enum kind and window benches read the lane count from ID and
# place their cases in every lane. The read-back and release benches send the
# same messages at either lane count, and the memory test bench expects a
# fail bit of 0 for each of the 18 macros.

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

[[extra_bench]]
top      = "dser_release_tb"
files    = ["tb/dser_release_tb.sv"]
plusargs = ["+test=whole_arena", "+test=busy_bank"]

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
synth = "build/flow3/synth/dser.v"
def   = "build/flow3/11_final.def"
gds   = "build/flow3/dser.gds"

# ------------------------------------------------------------------------------
# Power and area
# ------------------------------------------------------------------------------
# The level has no power target of its own, so its power is recorded without
# a bound. The lock keeps the outline ceiling of release 4.0.

[[goal]]
figure = "power_mw"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Box of the L set at the 5.0 RTL freeze (295.488 x 184.680 um at 53% starting
# utilization), which never grows

[[goal]]
figure = "die_area_um2"
max    = 54571.0

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# The bench's checker of reg_ack in a register port reset reads the acknowledge
# a settling time after the reg_clk falling edge at which it sees the reset.
# This fault keeps reg_ack high in a port reset, and the bench must catch it.

[[fault]]
patch = "tests/faults/reg_ack_in_reset.patch"
fails = "bench"
