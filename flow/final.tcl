# ------------------------------------------------------------------------------
# final.tcl  Extraction and reports of the routed block
# ------------------------------------------------------------------------------
# ECO edits on the routed database go here, ahead of extraction.

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(FLOW_OUTPUT)].spef

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
