# ------------------------------------------------------------------------------
# report.tcl  Timing of a saved stage in one mode
# ------------------------------------------------------------------------------
# REPORT_DB names the database, REPORT_SDC the mode's constraints and
# REPORT_SPEF, where given, the extracted parasitics.

source flow/setup.tcl

read_db $::env(REPORT_DB)

# Behind the clock tree the clocks are propagated and the port budgets are
# taken against the tree's mean arrival.
set tree_built [llength [get_cells -quiet clkbuf*]]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
set_parasitics

# A routed stage is timed on its extracted parasitics, the others on estimates.
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    foreach scene {ss ff} {
        read_spef -corner $scene $::env(REPORT_SPEF)
    }
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Setup at SS, hold at FF
# ------------------------------------------------------------------------------

puts "mode [file rootname [file tail $::env(REPORT_SDC)]] database $::env(REPORT_DB)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

puts "setup at SS"
report_checks -path_delay max -scenes ss -format slack_only -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 1
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} -digits 1

puts "hold at FF"
report_checks -path_delay min -scenes ff -format slack_only -digits 1
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1

report_check_types -max_slew -max_capacitance -max_fanout -violators
