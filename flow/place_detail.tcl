# ------------------------------------------------------------------------------
# place_detail.tcl  Electrical repair and legal placement
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement -verbose

# Repair adds buffers, whose supply pins join the grid here.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns
