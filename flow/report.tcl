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

# ------------------------------------------------------------------------------
# Memory test select in mbist
# ------------------------------------------------------------------------------
# The select's paths into the macros are two-cycle paths in this mode, so they
# are listed apart from the paths that bind.

if {[file rootname [file tail $::env(REPORT_SDC)]] eq "mbist"} {
    set select_start [get_pins {u_mbist.running*/CLK}]
    set macro_pins   [get_pins -filter "direction == input" {*.u_macro/*}]
    puts "memory test select to the macros, setup at SS"
    report_checks -path_delay max -scenes ss -from $select_start -to $macro_pins -group_path_count 5 -format end -digits 1
    puts "memory test select to the macros, hold at FF"
    report_checks -path_delay min -scenes ff -from $select_start -to $macro_pins -group_path_count 5 -format end -digits 1

    # The controller's own clock gate is no select sink and keeps one cycle.
    set controller_gate [get_pins u_mbist.u_clock_gate.u_cell/ENA]
    puts "memory test select to the controller's clock gate enable, setup at SS"
    report_checks -path_delay max -scenes ss -from $select_start -to $controller_gate -format full_clock_expanded -digits 1
    puts "memory test select to the controller's clock gate enable, hold at FF"
    report_checks -path_delay min -scenes ff -from $select_start -to $controller_gate -format end -digits 1
}

# ------------------------------------------------------------------------------
# Paths through given nets
# ------------------------------------------------------------------------------
# REPORT_THROUGH names nets whose own margin is wanted, such as the net that an
# ECO cuts. Setup and hold are both reported at both corners.

if {[info exists ::env(REPORT_THROUGH)] && $::env(REPORT_THROUGH) ne ""} {
    foreach name $::env(REPORT_THROUGH) {
        foreach scene {ss ff} {
            puts "through $name, setup at [string toupper $scene]"
            report_checks -path_delay max -scenes $scene -through [get_nets $name] -format end -digits 1
            puts "through $name, hold at [string toupper $scene]"
            report_checks -path_delay min -scenes $scene -through [get_nets $name] -format end -digits 1
        }
    }
}
