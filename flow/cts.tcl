# ------------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ------------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the clock nets here and join the
# register tree's nearest leaf net after it is built.

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set clock_pin [$inst findITerm clk]
        lappend macros [list $inst [[$clock_pin getNet] getName]]
        $clock_pin disconnect
    }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels

# ------------------------------------------------------------------------------
# SRAM clock pins onto the nearest leaf net
# ------------------------------------------------------------------------------

proc drives_registers {net} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getInst] isPlaced] && [[[$term getInst] getMaster] isSequential]} {
            return 1
        }
    }
    return 0
}

# Leaf nets are named after the root net of their tree, so a gated branch is
# never taken.
proc leaves {root} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {[$term isOutputSignal] && $net ne "NULL" && [string match clknet_leaf_*_$root [$net getName]]
                    && [drives_registers $net]} {
                lappend found [list {*}[$inst getLocation] $net]
            }
        }
    }
    return $found
}

foreach entry $macros {
    lassign $entry inst root
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] -> pin_x pin_y
    set nearest [[ord::get_db_block] findNet $root]
    set nearest_distance inf
    foreach leaf [leaves $root] {
        lassign $leaf x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    $clock_pin connect $nearest
    puts [format "cts: %s clock on %s, %.1f um from its buffer" [$inst getName] [$nearest getName] \
        [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
