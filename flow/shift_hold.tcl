# ------------------------------------------------------------------------------
# shift_hold.tcl  Hold repair in scan shift
# ------------------------------------------------------------------------------
# In scan shift the tester drives both clocks with one waveform, and reg_clk's
# tree is about 120 ps shorter than the core tree at FF. Paths from the
# register port flops into core flops then miss hold, although the two clocks
# are unrelated in the other modes. The stage reads the shift constraints
# alone, since their exceptions differ from those of the other modes.

estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -scenes ff -group_path_count 3 -format end -digits 1
