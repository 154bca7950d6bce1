# ------------------------------------------------------------------------------
# place_global.tcl  Timing-driven global placement
# ------------------------------------------------------------------------------

# The L holds cells at 53%, so a target a little above that spreads them over
# the legs while the macro channels keep their soft blockages.
set density 0.62

global_placement -timing_driven -density $density -random_seed 1

estimate_parasitics -placement
report_worst_slack -max
