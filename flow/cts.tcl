# ------------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock gates off the tree builder
# ------------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops. Each macro's clock gate leaves the clock net here and is
# fed from the register tree after it is built.

set macro_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [string map {.u_macro ""} [$inst getName]]
        set gate [$block findInst $name.u_clock_gate.u_cell]
        if {$gate eq "NULL"} {
            error "cts: no clock gate $name.u_clock_gate.u_cell for [$inst getName]"
        }
        set clock_pin [$gate findITerm CLK]
        lappend macro_gates [list $inst $gate [[$clock_pin getNet] getName]]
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
# SRAM clock gates on the register tree
# ------------------------------------------------------------------------------
# Each gate stands beside its macro's clock pin and takes the place of a leaf
# buffer: it is fed from the net that feeds a register leaf. Of the leaves
# near the gate, the one is taken whose registers, with 0.3 ps for each um of
# feed wire, are clocked closest to the mean arrival at the registers that
# launch into the macro's pins and capture its read data. The nearest leaf alone
# left the first byte buffer bank 48 ps ahead of its registers. Hung on a
# register leaf net directly, a macro took that leaf's load and up to 60 um of
# wire, and its clock pin came 90 ps late with a slew of 200 ps.

set feed_reach  80.0
set feed_weight 0.3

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

# Mean of the early and late rise at SS, in ps
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 6 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc register_arrival {macro} {
    set name [string map {[ \\[ ] \\]} [$macro getName]]
    set inputs {}
    foreach pin [get_pins -filter "direction == input" $name/*] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -filter "direction == output" $name/*]
    set ends [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]]
    set values {}
    foreach pin $ends {
        if {[get_property $pin is_port]} continue
        foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
            if {![sta::is_clock $clock_pin]} continue
            set value [clock_arrival $clock_pin]
            if {$value ne ""} {
                lappend values $value
            }
        }
    }
    if {![llength $values]} {
        error "cts: no clocked register at the pins of [$macro getName]"
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set dbu [$block getDbUnitsPerMicron]
foreach entry $macro_gates {
    lassign $entry inst gate root
    lassign [$gate getLocation] gate_x gate_y
    set target [register_arrival $inst]

    set chosen ""
    set chosen_cost inf
    set nearest ""
    set nearest_distance inf
    foreach leaf [leaf_buffers $root] {
        lassign $leaf x y buffer
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        if {$distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
        if {$distance > $feed_reach} continue
        set leaf_at [clock_arrival [get_pins [$buffer getName]/Y]]
        if {$leaf_at eq ""} continue
        set cost [expr {abs($leaf_at + $feed_weight * $distance - $target)}]
        if {$cost < $chosen_cost} {
            set chosen $buffer
            set chosen_cost $cost
            set chosen_distance $distance
            set chosen_at $leaf_at
        }
    }
    # A gate with no register leaf in reach is fed from the nearest one. At
    # 1 GHz the second byte buffer bank's nearest leaf once fell 80.6 um away.
    if {$chosen eq "" && $nearest ne ""} {
        set chosen_at [clock_arrival [get_pins [$nearest getName]/Y]]
        if {$chosen_at ne ""} {
            set chosen $nearest
            set chosen_distance $nearest_distance
            puts [format "cts: no register leaf of %s within %.1f um of the gate of %s, the nearest taken" \
                $root $feed_reach [$inst getName]]
        }
    }
    if {$chosen eq ""} {
        error "cts: no register leaf of $root with a clock arrival for the gate of [$inst getName]"
    }
    set feed [[$chosen findITerm A] getNet]
    [$gate findITerm CLK] connect $feed
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    puts [format "cts: %s gated clock from %s beside %s, %.1f um away, leaf at %.1f ps, registers at %.1f ps" \
        [$inst getName] [$feed getName] [$chosen getName] $chosen_distance $chosen_at $target]
}

# ------------------------------------------------------------------------------
# Port registers near the mean arrival
# ------------------------------------------------------------------------------
# The port budgets are taken against the mean clock arrival at the registers,
# and the chip balances its tree to the pin against that mean, so every port
# register must be clocked within 30 ps of it. The tree builder's leaves spread
# over about 55 ps, and a late leaf beside the left edge of the three-lane
# block took the in_ready register 36 ps past the mean on extracted wires
# (run 74). A port register on a leaf of the ungated tree that arrives more
# than 18 ps off the mean is hung on the leaf within reach whose arrival, with
# the feed wire's 0.3 ps for each um, comes closest to the mean.

set port_window 18.0
set port_reach  30.0

estimate_parasitics -placement

# Arrivals at every register of clk, macros left out
set arrivals {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set value [clock_arrival $pin]
    if {$value ne ""} {
        dict set arrivals [get_full_name $pin] $value
    }
}
set mean_arrival [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

# Clock pins of the registers that start or end a path at the data ports
set port_inputs {}
set port_outputs {}
foreach port [get_ports {in_* wr_* done_* scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
        lappend port_inputs $port
    } else {
        lappend port_outputs $port
    }
}
set port_pins {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] [get_fanin -to $port_outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        if {[sta::is_clock $clock_pin]} {
            dict set port_pins [get_full_name $clock_pin] 1
        }
    }
}

set leaves [leaf_buffers clk]
set moved 0
foreach pin [dict keys $port_pins] {
    if {![dict exists $arrivals $pin]} continue
    set at [dict get $arrivals $pin]
    if {abs($at - $mean_arrival) <= $port_window} continue
    regexp {^(.*)/([^/]+)$} $pin -> name term_name
    set inst [$block findInst $name]
    set term [$inst findITerm $term_name]
    set net [$term getNet]
    if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} {
        puts [format "cts: port register %s at %.1f ps, %.1f ps off the mean, is behind a gate and stays" $name $at [expr {$at - $mean_arrival}]]
        continue
    }
    lassign [$inst getLocation] x0 y0
    set chosen ""
    set chosen_cost [expr {abs($at - $mean_arrival)}]
    foreach leaf $leaves {
        lassign $leaf x y buffer
        set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
        if {$distance > $port_reach} continue
        set leaf_at [clock_arrival [get_pins [$buffer getName]/Y]]
        if {$leaf_at eq ""} continue
        set cost [expr {abs($leaf_at + $feed_weight * $distance - $mean_arrival)}]
        if {$cost < $chosen_cost} {
            set chosen $buffer
            set chosen_cost $cost
            set chosen_at $leaf_at
            set chosen_distance $distance
        }
    }
    if {$chosen eq ""} {
        puts [format "cts: port register %s at %.1f ps, %.1f ps off the mean, has no better leaf within %.0f um" $name $at [expr {$at - $mean_arrival}] $port_reach]
        continue
    }
    $term disconnect
    $term connect [[$chosen findITerm Y] getNet]
    incr moved
    puts [format "cts: port register %s from %.1f ps to the leaf %s at %.1f ps, %.1f um away, mean %.1f ps" \
        $name $at [$chosen getName] $chosen_at $chosen_distance $mean_arrival]
}
puts [format "cts: %d port registers moved to leaves nearer the mean arrival of %.1f ps" $moved $mean_arrival]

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
