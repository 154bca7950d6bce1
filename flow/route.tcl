# ------------------------------------------------------------------------------
# route.tcl  Global and detailed routing up to M7
# ------------------------------------------------------------------------------

# M1 holds the cells' pins, so signals start on M2. Clocks keep to the low
# resistance of M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# Global routing stops with an error while any overflow is left.

global_route -congestion_report_file [file rootname $::env(FLOW_OUTPUT)].congestion.rpt

# ------------------------------------------------------------------------------
# Scan shift beside func and mbist
# ------------------------------------------------------------------------------
# Shift is timed as a second mode at FF, so that the repair below also keeps
# the paths that only shift checks. Setup repair of the merged modes takes
# buffers out of the rst_n net, which in shift is a removal path into the core
# reset synchronizer, and that loss was otherwise first seen on routed wires.
# Naming the first mode drops the constraints read before, so the merged ones
# are read again under it.

set_mode merged
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

read_sdc -mode shift constraints/shift.sdc
set_mode shift
set_propagated_clock [all_clocks]
define_scene shift_ff -mode shift -liberty [concat [kit_libraries FF $repair_flavors] $macro_libs]
set_mode merged

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
# The routes of moved cells are redone in place. Hold gets the margin of the
# ECOs on the routed database, which then meet only what detailed routing moves.

set route_hold_margin 12

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Timing before detailed routing
# ------------------------------------------------------------------------------
# The ECO on the routed database closes only a few picoseconds, so a design
# that misses by more stops here.

set route_setup_floor -20.0
set route_hold_floor  -5.0

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -scenes shift_ff -group_path_count 3 -format end -digits 1
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
    error [format "route: setup %.1f ps and hold %.1f ps on global routes, below %.1f and %.1f" \
        $setup_slack $hold_slack $route_setup_floor $route_hold_floor]
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc [file rootname $::env(FLOW_OUTPUT)].drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# The kit's technology LEF has no antenna rules and the library no diode, so
# the check stands in for a repair.
check_antennas

global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
