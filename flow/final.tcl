# ------------------------------------------------------------------------------
# final.tcl  ECO, fill, extraction and reports of the routed block
# ------------------------------------------------------------------------------

set rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# ECO: a buffer at every port
# ------------------------------------------------------------------------------
# Every port that switches must meet a buffer or an inverter alone, so that the
# chip level sees one known cell behind each pin. A port whose net still
# reaches other logic gets a buffer beside its pin, which the legalizer moves
# to the nearest free site. test_mode and scan_en hold still in every mode.

set port_buffer BUFx2_ASAP7_75t_R
set held_ports  {test_mode scan_en}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc sta_port {name} {
    get_ports [string map {[ \\[ ] \\]} $name]
}

global_route -start_incremental

set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $held_ports} continue
    set bare 0
    foreach term [$net getITerms] {
        if {![is_buffer [$term getInst]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [sta_port $name]] -location $location \
            -buffer_name port_in -net_name port_in
    } else {
        insert_buffer -buffer_cell $port_buffer -load_pins [sta_port $name] -location $location \
            -buffer_name port_out -net_name port_out
    }
    incr port_buffers
}
puts "eco: $port_buffers port buffers"

# ------------------------------------------------------------------------------
# ECO: slew of the scan enable tree
# ------------------------------------------------------------------------------
# Case analysis holds scan_en still in func and mbist, so repair never saw its
# tree, whose slew sign-off still judges. Repair runs once more with the enable
# free and a margin for the difference in extraction.

set eco_slew_margin 10

estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7

# ------------------------------------------------------------------------------
# ECO: timing on extracted wires
# ------------------------------------------------------------------------------
# The last setup, hold, slew and capacitance misses are repaired on extracted
# wires. Each round reroutes only the nets that it touched and is undone if it
# loses. The margins cover the difference to sign-off's own extraction.

set eco_setup_margin 10
set eco_hold_margin  5

repair_routed_timing -rounds 3 -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}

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
