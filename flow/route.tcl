# ------------------------------------------------------------------------------
# route.tcl  Global and detailed routing up to M7
# ------------------------------------------------------------------------------

# M1 holds the cells' pins, so signals start on M2. Clocks keep to the low
# resistance of M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7

global_route -congestion_report_file [file rootname $::env(FLOW_OUTPUT)].congestion.rpt

# Repair on global routes, with the routes of moved cells redone in place
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

detailed_route -output_drc [file rootname $::env(FLOW_OUTPUT)].drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

filler_placement $filler_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
