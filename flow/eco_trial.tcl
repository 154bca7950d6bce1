# ------------------------------------------------------------------------------
# eco_trial.tcl  Trial patch of a spare inverter pair
# ------------------------------------------------------------------------------
# TRIAL_DB names the final database, TRIAL_SPEF its parasitics, TRIAL_PATCH the
# patch to write and TRIAL_LEVEL the level's name for its comments.

source flow/setup.tcl

read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitics
foreach scene {ss ff} {
    read_spef -corner $scene $::env(TRIAL_SPEF)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Candidate nets
# ------------------------------------------------------------------------------
# A net qualifies when one logic cell drives one logic input on it, both stand
# within net_reach of a cluster whose two inverters are still tied, and it
# carries neither a clock nor a scan or test signal. The pair adds two gate
# delays, so only nets with ample setup slack at SS are taken.

set net_reach     6.0
set setup_floor   400.0
set hold_floor    20.0

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && ![string match spare_* [$inst getName]] &&
        ![regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO|ICG)} [$master getName]]}
}

# Cluster centres from the pair of inverters that each cluster holds
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_inv_0$} [$inst getName] -> number]} continue
    set partner [$block findInst spare_${number}_inv_1]
    if {$partner eq "NULL"} continue
    set tied 1
    foreach spare [list $inst $partner] {
        set net [[$spare findITerm A] getNet]
        if {$net eq "NULL" || [$net getName] ne "spare_${number}_lo"} {
            set tied 0
        }
    }
    if {$tied} {
        dict set clusters $number [centre $inst]
    }
}
if {![dict size $clusters]} {
    error "eco_trial: no cluster with both inverters tied"
}

proc nearest_cluster {x y} {
    set found ""
    set best inf
    dict for {number point} $::clusters {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$distance < $best} {
            set found $number
            set best $distance
        }
    }
    list $found $best
}

# Pin slacks come in the constraints' unit, ps
proc slack_of {pin kind} {
    set value [get_property $pin $kind]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return inf
    }
    return $value
}

set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set terms [$net getITerms]
    if {[llength $terms] != 2} continue
    lassign $terms first second
    if {[$first isOutputSignal]} {
        set driver $first
        set load $second
    } else {
        set driver $second
        set load $first
    }
    if {![$driver isOutputSignal] || ![$load isInputSignal]} continue
    if {![is_logic [$driver getInst]] || ![is_logic [$load getInst]]} continue

    lassign [nearest_cluster {*}[centre [$driver getInst]]] cluster driver_distance
    lassign [centre [$load getInst]] load_x load_y
    set point [dict get $clusters $cluster]
    set load_distance [expr {hypot($load_x - [lindex $point 0], $load_y - [lindex $point 1])}]
    if {$driver_distance > $net_reach || $load_distance > $net_reach} continue

    set load_pin [get_pins [string map {[ \\[ ] \\]} "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
    if {[sta::is_clock $load_pin]} continue
    set setup [slack_of $load_pin slack_max]
    set hold  [slack_of $load_pin slack_min]
    if {$setup eq "inf" || $hold eq "inf" || $setup < $setup_floor || $hold < $hold_floor} continue
    lappend candidates [list [expr {$driver_distance + $load_distance}] [$net getName] $cluster $driver $load $setup $hold]
}
if {![llength $candidates]} {
    error [format "eco_trial: no net within %.1f um of a free inverter pair with %.0f ps of setup slack" \
        $net_reach $setup_floor]
}

# The nearest candidate, by name where two are equally near
set chosen [lindex [lsort -real -index 0 [lsort -index 1 $candidates]] 0]
lassign $chosen distance net_name cluster driver load setup hold
set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
set load_name  [[$load getInst] getName]
set load_term  [[$load getMTerm] getName]
puts [format "eco_trial: %d candidates; net %s from %s to %s/%s beside cluster %s, setup %.1f ps at SS, hold %.1f ps at FF" \
    [llength $candidates] $net_name $driver_pin $load_name $load_term $cluster $setup $hold]

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

set first  spare_${cluster}_inv_0
set second spare_${cluster}_inv_1
set name   [file tail $::env(TRIAL_PATCH)]
set ruler  [string repeat - 78]
set column [expr {max([string length $first], [string length $load_name]) + 1}]

set handle [open $::env(TRIAL_PATCH) w]
puts $handle "# $ruler"
puts $handle "# $name  Spare inverter pair in series on one net"
puts $handle "# $ruler"
puts $handle "# Written by flow/eco_trial.tcl (make eco-trial) from the final layout of"
puts $handle "# the $::env(TRIAL_LEVEL). The pair leaves the function as it is. Net $net_name"
puts $handle "# runs from $driver_pin to $load_name/$load_term beside cluster $cluster"
puts $handle [format "# (func: setup %+.1f ps at SS, hold %+.1f ps at FF)." $setup $hold]
puts $handle ""
puts $handle "net eco_trial_mid"
puts $handle "net eco_trial_out"
puts $handle ""
puts $handle "# Spare inputs off their tie and the load off the net"
puts $handle [format "disconnect %-*s A" $column $first]
puts $handle [format "disconnect %-*s A" $column $second]
puts $handle [format "disconnect %-*s %s" $column $load_name $load_term]
puts $handle ""
puts $handle "# Driver into the first inverter, the second inverter into the load"
puts $handle [format "connect %-*s A  %s" $column $first $net_name]
puts $handle [format "connect %-*s Y  eco_trial_mid" $column $first]
puts $handle [format "connect %-*s A  eco_trial_mid" $column $second]
puts $handle [format "connect %-*s Y  eco_trial_out" $column $second]
puts $handle [format "connect %-*s %-2s eco_trial_out" $column $load_name $load_term]
close $handle
puts "eco_trial: wrote $::env(TRIAL_PATCH)"
