# ------------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ------------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the clock nets here and get leaf
# buffers of their own on the register tree after it is built.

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
# SRAM clock pins on leaf buffers of their own
# ------------------------------------------------------------------------------
# Each macro gets a leaf buffer beside its clock pin, fed from the net that
# feeds the nearest register leaf. Hung on a register leaf net directly, a
# macro took that leaf's load and up to 60 um of wire, and its clock pin came
# 90 ps late with a slew of 200 ps.

set macro_buffer BUFx4_ASAP7_75t_L
set buffer_gap   3.0

proc drives_registers {net} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getInst] isPlaced] && [[[$term getInst] getMaster] isSequential]} {
            return 1
        }
    }
    return 0
}

# Leaf nets are named after the root net of their tree, so a gated branch is
# never taken. The name must match whole: a glob on clk also takes reg_clk's
# leaves, and once put the frame stack on reg_clk.
proc leaf_buffers {root} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [regexp "^clknet_leaf_\\d+_${root}\$" [$net getName]] && [drives_registers $net]} {
            lappend found [list {*}[$inst getLocation] $inst]
        }
    }
    return $found
}

set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $macro_buffer]
foreach entry $macros {
    lassign $entry inst root
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] -> pin_x pin_y

    set nearest ""
    set nearest_distance inf
    foreach leaf [leaf_buffers $root] {
        lassign $leaf x y buffer
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "cts: no register leaf of $root for [$inst getName]"
    }
    set feed [[$nearest findITerm A] getNet]

    # The buffer stands outside the macro's halo, on the side of its pins.
    set bbox [$inst getBBox]
    set gap [expr {round($buffer_gap * $dbu)}]
    if {2 * $pin_x < [$bbox xMin] + [$bbox xMax]} {
        set x [expr {[$bbox xMin] - $gap - [$master getWidth]}]
    } else {
        set x [expr {[$bbox xMax] + $gap}]
    }
    set name [string map {.u_macro ""} [$inst getName]]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$name]
    $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    puts [format "cts: %s clock from %s beside %s, %.1f um from it" [$inst getName] [$feed getName] \
        [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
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
