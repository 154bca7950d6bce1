# ------------------------------------------------------------------------------
# final.tcl  ECO, fill, extraction and reports of the routed block
# ------------------------------------------------------------------------------

set rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist before the ECO
# ------------------------------------------------------------------------------

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
}

# ------------------------------------------------------------------------------
# ECO: timing on extracted wires
# ------------------------------------------------------------------------------
# The last setup, hold, slew and capacitance misses are repaired on extracted
# wires. Each round reroutes only the nets that it touched and is undone if it
# loses. The margins cover the difference to sign-off's own extraction.

set eco_setup_margin $final_setup_margin
set eco_hold_margin  12

source tools/layout_repair.tcl

# Case analysis holds scan_en and test_mode in every step, so their trees are
# never judged on routed wires. Where the grade asks for it, one round with
# both pins free repairs their slew before the main rounds.
if {$test_tree_repair} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_on_extracted_wires 1 $eco_setup_margin $eco_hold_margin $rules
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

repair_on_extracted_wires 3 $eco_setup_margin $eco_hold_margin $rules

# ------------------------------------------------------------------------------
# What the ECO changed
# ------------------------------------------------------------------------------

set added   {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
        dict incr added $master
    } elseif {[dict get $cells_before $name] ne $master} {
        incr resized
    }
    dict unset cells_before $name
}
set nets_added 0
foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]]} {
        incr nets_added
    }
    dict unset nets_before [$net getName]
}
set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
puts [format "eco: %d cells added, %d resized, %d removed" $added_count $resized [dict size $cells_before]]
puts [format "eco: %d nets added, %d removed" $nets_added [dict size $nets_before]]
dict for {master count} $added {
    puts [format "eco: %6d %s" $count $master]
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Every gap in the rows gets a filler, so each well runs unbroken to a tap.

filler_placement $filler_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Extraction drops the router's patches, so the database is written first.
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
set ::stage_written 1

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
write_spef [file rootname $::env(FLOW_OUTPUT)].spef

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
