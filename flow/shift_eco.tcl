# ------------------------------------------------------------------------------
# shift_eco.tcl  Hold repair in scan shift on extracted wires
# ------------------------------------------------------------------------------
# The routed wires add delay to the reset and clock nets unevenly, and the
# removal check of the core reset synchronizer against rst_n was left at
# +1.9 ps in shift by the layout tool's extraction. Shift hold is repaired
# here with the shift constraints alone and the final stage's hold margin,
# before the final stage repairs the functional modes.

set rules $platform_dir/rcx_patterns.rules

source tools/layout_repair.tcl
repair_on_extracted_wires 2 0 12 $rules 0

report_worst_slack -min
