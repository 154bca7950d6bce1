# ------------------------------------------------------------------------------
# grade_1ghz.tcl  Layout settings of the 1 GHz grade
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Synthesis at 1 GHz drives the table write data of all four descriptor banks
# and the type table from one buffer a bit, which stood on the far side of
# lane 0 way 1 after routing, so that bank's pins no longer faced its logic.
# Each macro on such a net gets a buffer of its own in its pin channel.
set shared_macro_buffers 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Tens to hundreds of endpoints lie within 50 ps of the worst at 1 GHz, most
# often the wr_ready paths into the output registers, so each layout drew its
# worst slack anew, from 14 to 31 ps in the layout tool over three placement
# seeds (run 49). Repair on global routes aims 20 ps past the target, which
# gave 29 to 36 ps over the same seeds.
set route_setup_margin 20

# ------------------------------------------------------------------------------
# Final ECO
# ------------------------------------------------------------------------------

# The release asks at least the setup margin of release 3.1 (+27.1 ps at
# sign-off). With a margin of 10 ps the routed repair stopped at +11.2 ps on
# the wr_ready paths, behind three hold buffers of the routing stage on their
# shared trunk, and sign-off read +17.6 ps (run 52), so it aims 30 ps past
# the target.
set final_setup_margin 30

# Timing-driven placement put one INVx1 of the scan enable tree behind ten
# scan flops in the crowded ingress area. It read 217 ps there and 363 ps on
# extracted wires, over the limit of 320 ps, so the final stage repairs the
# test trees on extracted wires.
set test_tree_repair 1
