# ------------------------------------------------------------------------------
# grade_850mhz.tcl  Layout settings of the 850 MHz grade
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set shared_macro_buffers 0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_setup_margin 0

# ------------------------------------------------------------------------------
# Final ECO
# ------------------------------------------------------------------------------

# With the macro clock gates, placement put a buffer of the scan enable tree
# behind ten scan flops, which read 360 ps on extracted wires against the
# limit of 320 ps, so the final stage repairs the test trees here too.
set test_tree_repair 1
