# ------------------------------------------------------------------------------
# grade_850mhz.tcl  Layout settings of the 850 MHz grade
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The register crossing's copies, which now also feed the compare with the
# port's registers, stand nearer the register port, and routed repair then
# drove the table write data of every descriptor bank from buffers east of
# lane 0 way 1, so that bank's pins no longer faced its logic (run 73). Each
# macro on such a net gets a buffer of its own in its pin channel, as at 1 GHz.
set shared_macro_buffers 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The release 4.0 RTL drew +32.4 ps at sign-off without a margin, on wr_ready
# into the drain's output registers, the same class of near-critical endpoints
# as at 1 GHz (runs 49 and 52), so repair on global routes aims 20 ps past the
# target here too.
set route_setup_margin 20

# ------------------------------------------------------------------------------
# Final ECO
# ------------------------------------------------------------------------------

# The release asks at least the setup margin of release 3.1 (+33.3 ps at
# sign-off). The routed repair aims 30 ps past the target on the layout tool's
# extraction, which read 6 to 12 ps below the sign-off's (run 52).
set final_setup_margin 30

# With the macro clock gates, placement put a buffer of the scan enable tree
# behind ten scan flops, which read 360 ps on extracted wires against the
# limit of 320 ps, so the final stage repairs the test trees here too.
set test_tree_repair 1
