# ------------------------------------------------------------------------------
# shift_eco.tcl  Hold repair in scan shift on extracted wires
# ------------------------------------------------------------------------------
# The routed wires add delay to the reset and clock nets unevenly, and the
# removal check of the core reset synchronizer against rst_n was left at
# +1.9 ps in shift by the layout tool's extraction. Shift hold is repaired
# here with the shift constraints alone and the final stage's hold margin,
# before the final stage repairs the functional modes.

set rules $platform_dir/rcx_patterns.rules

repair_routed_timing -rounds 2 -hold_margin 12 -skip_design \
    -extract_args [list -ext_model_file $rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}

report_worst_slack -min
