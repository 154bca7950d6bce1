# ------------------------------------------------------------------------------
# place_global.tcl  Timing-driven global placement
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Logic of each macro pair in its pin channel
# ------------------------------------------------------------------------------
# The cells on the signal pins of a facing pair, the arena's write queues of
# its banks and the drain's staging words keep to the pair: its pin channel and
# a lane of rows along its inner side. Left free, the read data of a bank drew
# its logic behind the bank, toward the bank that shares its write stream lane.

set register_lane 12.0
set pair_halo     2.0

set pairs {
    arena0      {u_arena_bank0 u_arena_bank1}
    arena1      {u_arena_bank2 u_arena_bank3}
    arena2      {u_arena_bank4 u_arena_bank5}
    arena3      {u_arena_bank6 u_arena_bank7}
    descriptor0 {u_descriptor_l0w0 u_descriptor_l0w1}
    descriptor1 {u_descriptor_l1w0 u_descriptor_l1w1}
}

# Lane 2's pair stands under lane 0's, so neither has rows beside it for a
# lane, and their logic keeps to the pin channel.
set channel_only {}
if {$decode_lanes == 3} {
    lappend pairs descriptor2 [list [lane2_bank 0] [lane2_bank 1]]
    set channel_only {descriptor0 descriptor2}
}

# Write queue and staging registers of every arena bank. Each array is
# flattened bank by bank, so a bank holds an equal share of its bits.
set bank_count 8
set bank_bits  {}
foreach inst [$block getInsts] {
    if {[regexp {^u_(arena\.queue_data|drain\.stage)\\?\[(\d+)} [$inst getName] -> array bit]} {
        dict lappend bank_bits $array [list $bit $inst]
    }
}
set bank_registers {}

# Queue entries and their clock gates are built bank by bank, with the bank in
# their names, and so are the staging words' gates.
foreach inst [$block getInsts] {
    if {[regexp {^u_(arena\.g_bank|drain\.g_stage)\\?\[(\d+)\\?\]} [$inst getName] -> array bank]} {
        dict lappend bank_registers u_arena_bank$bank $inst
    }
}
dict for {array entries} $bank_bits {
    set width [expr {[llength $entries] / $bank_count}]
    foreach entry $entries {
        lassign $entry bit inst
        dict lappend bank_registers u_arena_bank[expr {$bit / $width}] $inst
    }
}

proc pin_cells {macro} {
    set cells {}
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getName] eq "clk" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $macro && ![[$inst getMaster] isBlock]} {
                dict set cells [$inst getName] $inst
            }
        }
    }
    dict values $cells
}

# ------------------------------------------------------------------------------
# Buffers on nets shared by macro pairs
# ------------------------------------------------------------------------------
# Where the grade asks for it, a net that reaches the macros of more than one
# pair gets a buffer for each macro on it, beside that macro's pins. Each
# buffer then joins its pair's logic below.

set macro_buffer     BUFx2_ASAP7_75t_R
set macro_buffer_gap 3.0

if {$shared_macro_buffers} {
    set pair_of {}
    foreach {name banks} $pairs {
        foreach bank $banks {
            dict set pair_of $bank.u_macro $name
        }
    }

    set shared {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set macro_terms {}
        set groups {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![[$inst getMaster] isBlock] || ![$term isInputSignal] || [[$term getMTerm] getName] eq "clk"} continue
            dict lappend macro_terms [$inst getName] $term
            if {[dict exists $pair_of [$inst getName]]} {
                dict set groups [dict get $pair_of [$inst getName]] 1
            }
        }
        if {[dict size $groups] > 1} {
            lappend shared $macro_terms
        }
    }

    set macro_buffers 0
    foreach macro_terms $shared {
        dict for {name terms} $macro_terms {
            set bbox [[$block findInst $name] getBBox]
            lassign [[lindex $terms 0] getAvgXY] -> pin_x pin_y
            if {2 * $pin_x < [$bbox xMin] + [$bbox xMax]} {
                set x [expr {double([$bbox xMin]) / $dbu - $macro_buffer_gap}]
            } else {
                set x [expr {double([$bbox xMax]) / $dbu + $macro_buffer_gap}]
            }
            set pins [lmap term $terms {
                get_pins [string map {[ \\[ ] \\]} "$name/[[$term getMTerm] getName]"]
            }]
            insert_buffer -buffer_cell $macro_buffer -load_pins $pins -location [list $x [expr {double($pin_y) / $dbu}]] \
                -buffer_name macro_in -net_name macro_in

            # Timing-driven placement drops buffers that it finds inside a
            # net, so the buffer and its net to the macro are kept.
            set net [[lindex $terms 0] getNet]
            $net setDoNotTouch 1
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    [$term getInst] setDoNotTouch 1
                }
            }
            incr macro_buffers
        }
    }
    puts "place: $macro_buffers macro buffers on [llength $shared] nets shared by macro pairs"
}

# ------------------------------------------------------------------------------
# Regions of the macro pairs
# ------------------------------------------------------------------------------

set die_bottom [[$block getDieArea] yMin]
foreach {name banks} $pairs {
    set macros [lmap bank $banks { $block findInst $bank.u_macro }]
    set boxes  [lmap macro $macros { $macro getBBox }]
    set left   [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set right  [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set top    [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set lane   [expr {round(($pair_halo + $register_lane) * $dbu)}]
    if {$name in $channel_only} {
        set lane 0
    }
    if {$bottom == $die_bottom} {
        set top [expr {$top + $lane}]
    } else {
        set bottom [expr {$bottom - $lane}]
    }

    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $left $bottom $right $top
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $block $name]
    $region addGroup $group

    set members {}
    foreach macro $macros bank $banks {
        foreach inst [pin_cells $macro] {
            dict set members [$inst getName] $inst
        }
        if {[dict exists $bank_registers $bank]} {
            foreach inst [dict get $bank_registers $bank] {
                dict set members [$inst getName] $inst
            }
        }
    }
    foreach bank $banks {
        dict set members $bank.u_clock_gate.u_cell [$block findInst $bank.u_clock_gate.u_cell]
    }
    foreach inst [dict values $members] {
        $group addInst $inst
    }
    puts [format "place: %s holds %d cells in %.1f x %.1f um" $name [dict size $members] \
        [expr {double($right - $left) / $dbu}] [expr {double($top - $bottom) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Macro clock gates beside the clock pins
# ------------------------------------------------------------------------------
# Each macro's clock gate stands outside the macro's halo, level with its
# clock pin, where the gated clock needs no more than a stub of wire. Global
# placement may move it, so it is put back there once placement ends.

# The RTL's gate is the smallest of the kit, which gave the macro's clock pin
# a slew of 290 ps and 225 ps of delay, so each macro's gate is the strongest.
set gate_gap  3.0
set gate_cell ICGx8DC_ASAP7_75t_L

proc place_macro_gates {gap cell} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    set placed 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set name [string map {.u_macro ""} [$macro getName]]
        set gate [$block findInst $name.u_clock_gate.u_cell]
        if {$gate eq "NULL"} {
            error "place: no clock gate $name.u_clock_gate.u_cell for [$macro getName]"
        }
        if {[$gate getMaster] ne $master} {
            $gate swapMaster $master
        }
        set width [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]
        lassign [[$macro findITerm clk] getAvgXY] -> pin_x pin_y
        set bbox [$macro getBBox]
        if {2 * $pin_x < [$bbox xMin] + [$bbox xMax]} {
            set x [expr {[$bbox xMin] - round($gap * $dbu) - $width}]
        } else {
            set x [expr {[$bbox xMax] + round($gap * $dbu)}]
        }
        $gate setLocation $x [expr {$pin_y - $height / 2}]
        $gate setPlacementStatus PLACED
        incr placed
    }
    return $placed
}

puts "place: [place_macro_gates $gate_gap $gate_cell] macro clock gates beside their clock pins"

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every port that reaches other logic gets a buffer beside its pin, so that
# the chip level sees one known cell behind each pin. The test pins and resets
# get one too, as the root of the tree that placement repair builds behind it.
# The scan ports get theirs when the chains are stitched.

set port_buffer BUFx2_ASAP7_75t_R

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

set port_buffers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk reg_clk} || [regexp {^scan_(in|out)\[} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach term [$net getITerms] {
        if {![is_buffer [$term getInst]]} {
            set bare 1
        }
    }
    if {!$bare} continue

    set port [get_ports [string map {[ \\[ ] \\]} $name]]
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] -location $location \
            -buffer_name port_in -net_name port_in
    } else {
        insert_buffer -buffer_cell $port_buffer -load_pins $port -location $location \
            -buffer_name port_out -net_name port_out
    }
    incr port_buffers
}
puts "place: $port_buffers port buffers"

# Timing repair may take a buffer out of a late path, and three ready and
# valid inputs came out bare that way. The net between each input's buffer
# and its pin is kept from repair, and the buffer itself may still be resized.
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[string match port_* [$inst getName]]} {
            $net setDoNotTouch 1
            incr kept
        }
    }
}
puts "place: $kept port buffers kept from repair"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The L holds cells at 53%, so a target a little above that spreads them over
# the legs while the macro channels keep their soft blockages.

set density 0.62

global_placement -timing_driven -density $density -random_seed 1
place_macro_gates $gate_gap $gate_cell

estimate_parasitics -placement
report_worst_slack -max
