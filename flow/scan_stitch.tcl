# ------------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ------------------------------------------------------------------------------
# Runs after the first global placement, with the scan pins placed. Writes the
# chain description that the scan checks and the shift simulation read.

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count 32
if {[info exists ::env(SCAN_CHAIN_COUNT)]} {
    set chain_count $::env(SCAN_CHAIN_COUNT)
}
set chain_file [file dirname $::env(FLOW_OUTPUT)]/scan_chains.txt
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set chain_file $::env(SCAN_CHAIN_FILE)
}

# ------------------------------------------------------------------------------
# Legs of the L
# ------------------------------------------------------------------------------

# The notch is the upper right corner of the die's bounding box. The lower leg
# lies below it and the upper leg to its left, so both hold the corner square.
set points [[$block getDieAreaPolygon] getPoints]
set xs [lmap point $points { lindex $point 0 }]
set ys [lmap point $points { lindex $point 1 }]
set die_left   [tcl::mathfunc::min {*}$xs]
set die_right  [tcl::mathfunc::max {*}$xs]
set die_bottom [tcl::mathfunc::min {*}$ys]
set die_top    [tcl::mathfunc::max {*}$ys]

set notch_left   ""
set notch_bottom ""
foreach point $points {
    lassign $point x y
    if {$x > $die_left && $x < $die_right && $y > $die_bottom && $y < $die_top} {
        set notch_left   $x
        set notch_bottom $y
    }
}
if {$notch_left eq "" || "$die_right $die_top" in $points} {
    error "scan stitch: the die is not an L with its notch at the upper right"
}

# A flop closer than the margin to the line between the legs is taken as the
# other leg's, since legalization can still move it across.
set leg_margin [expr {3 * [$block getDefUnits]}]
proc in_lower {x y} { expr {$y < $::notch_bottom - $::leg_margin} }
proc in_upper {x y} { expr {$x < $::notch_left - $::leg_margin} }

# Flops close to the notch corner fit neither leg safely and go to the one
# that they are deeper inside.
proc nearer_leg {x y} {
    expr {$::notch_bottom - $y > $::notch_left - $x ? "lower" : "upper"}
}

# Corner flops go to the lower leg below the diagonal through the notch
# corner and to the upper leg above it, shifted as the balance needs.
proc corner_score {x y} {
    expr {double($y - $::die_bottom) / ($::notch_bottom - $::die_bottom) -
          double($x - $::die_left) / ($::notch_left - $::die_left)}
}

# ------------------------------------------------------------------------------
# Scan pins
# ------------------------------------------------------------------------------

proc pin_center {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
        error "scan stitch: port $name is not placed"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set pin_x 0.0
set pin_y 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_pin($chain)  [pin_center "scan_in\[$chain\]"]
    set out_pin($chain) [pin_center "scan_out\[$chain\]"]
    set pin_x [expr {$pin_x + [lindex $in_pin($chain) 0] + [lindex $out_pin($chain) 0]}]
    set pin_y [expr {$pin_y + [lindex $in_pin($chain) 1] + [lindex $out_pin($chain) 1]}]
}
set pin_x [expr {$pin_x / (2 * $chain_count)}]
set pin_y [expr {$pin_y / (2 * $chain_count)}]

proc angle_of {x y} {
    expr {atan2($y - $::pin_y, $x - $::pin_x)}
}
proc radius_of {x y} {
    expr {hypot($y - $::pin_y, $x - $::pin_x)}
}

# ------------------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------------------

# Traced back through clock gates, buffers and inverters to the clock port, or
# with stop_at_gate only as far as the nearest clock gate.
proc clock_source {net {stop_at_gate 0}} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set name [$net getName]
        if {[info exists ::source_of($name)]} {
            return $::source_of($name)
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set ::source_of($name) [$bterm getName]
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {$stop_at_gate} {
                return [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops  {}
set refused {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match SDF* $cell]} {
        continue
    }
    if {![string match SDFH* $cell]} {
        lappend refused "[$inst getName] ($cell)"
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "scan stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} {
        error "scan stitch: the clock of [$inst getName] leads to no port"
    }
    lappend flops $inst
    set flop_x($inst)      $x
    set flop_y($inst)      $y
    set flop_clock($inst)  $source
    set flop_group($inst)  [clock_source [[$inst findITerm CLK] getNet] 1]
}

# Behind a clock gate rather than on the clock's ungated root
proc gated {inst} {
    expr {$::flop_group($inst) ne $::flop_clock($inst)}
}

if {[llength $refused]} {
    error "scan stitch: falling-edge scan flops are not expected: [lrange $refused 0 9]"
}
set flop_total [llength $flops]
if {$flop_total < 2 * $chain_count} {
    error "scan stitch: $flop_total scan flops for $chain_count chains"
}

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------

# No chain may end on one, since its only load must be the second stage. A
# first stage is a sync_cell's 'first' register, or a flop whose data comes
# within three cells from a flop of another clock.
proc fan_in_clocks {net depth} {
    set clocks {}
    if {$net eq "NULL" || $depth > 3} {
        return $clocks
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[info exists ::flop_clock($inst)]} {
            lappend clocks $::flop_clock($inst)
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL"} {
                lappend clocks [clock_source [$clock_pin getNet]]
            }
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend clocks {*}[fan_in_clocks [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return [lsort -unique $clocks]
}

set first_stages 0
foreach inst $flops {
    set first 0
    if {[regexp {[./]first($|[$\\\[])} [$inst getName]]} {
        set first 1
    } else {
        foreach clock [fan_in_clocks [[$inst findITerm D] getNet] 0] {
            if {$clock ne "" && $clock ne $flop_clock($inst)} {
                set first 1
            }
        }
    }
    set flop_first($inst) $first
    incr first_stages $first
}

# ------------------------------------------------------------------------------
# Flops of each leg
# ------------------------------------------------------------------------------

# Most flops run on clk. Those of other clocks (reg_clk) form the head of a
# chain in their leg, behind a lockup latch.
set main_clock clk
set lower_only {}
set upper_only {}
set corner     {}
set foreign    {}
foreach inst $flops {
    set x $flop_x($inst)
    set y $flop_y($inst)
    if {$flop_clock($inst) ne $main_clock} {
        lappend foreign $inst
    } elseif {[in_lower $x $y] && [in_upper $x $y]} {
        lappend corner $inst
    } elseif {[in_lower $x $y] || (![in_upper $x $y] && [nearer_leg $x $y] eq "lower")} {
        lappend lower_only $inst
    } else {
        lappend upper_only $inst
    }
}

# Foreign flops in the corner go with the leg that holds most of the others.
set foreign_in(lower) {}
set foreign_in(upper) {}
set foreign_corner {}
foreach inst $foreign {
    set x $flop_x($inst)
    set y $flop_y($inst)
    if {[in_lower $x $y] && [in_upper $x $y]} {
        lappend foreign_corner $inst
    } elseif {[in_lower $x $y] || (![in_upper $x $y] && [nearer_leg $x $y] eq "lower")} {
        lappend foreign_in(lower) $inst
    } else {
        lappend foreign_in(upper) $inst
    }
}
if {[llength $foreign_in(lower)] > [llength $foreign_in(upper)]} {
    lappend foreign_in(lower) {*}$foreign_corner
} else {
    lappend foreign_in(upper) {*}$foreign_corner
}

# ------------------------------------------------------------------------------
# Chains of each leg
# ------------------------------------------------------------------------------

# Every chain gets the same length to within one flop. The lower leg's share
# is the one nearest to the diagonal split of the corner that is reachable
# with whole chains.
set base  [expr {$flop_total / $chain_count}]
set extra [expr {$flop_total % $chain_count}]

set fixed_lower [expr {[llength $lower_only] + [llength $foreign_in(lower)]}]
set fixed_upper [expr {[llength $upper_only] + [llength $foreign_in(upper)]}]
set corner_low 0
foreach inst $corner {
    if {[corner_score $flop_x($inst) $flop_y($inst)] < 0} {
        incr corner_low
    }
}
set ideal_lower [expr {$fixed_lower + $corner_low}]

set best ""
for {set lower_chains 0} {$lower_chains <= $chain_count} {incr lower_chains} {
    set upper_chains [expr {$chain_count - $lower_chains}]
    if {($fixed_lower > 0 && $lower_chains == 0) || ($fixed_upper > 0 && $upper_chains == 0)} {
        continue
    }
    for {set lower_extra 0} {$lower_extra <= min($extra, $lower_chains)} {incr lower_extra} {
        if {$extra - $lower_extra > $upper_chains} {
            continue
        }
        set lower_total [expr {$lower_chains * $base + $lower_extra}]
        if {$lower_total < $fixed_lower || $flop_total - $lower_total < $fixed_upper} {
            continue
        }
        set miss [expr {abs($lower_total - $ideal_lower)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $lower_chains $lower_extra $lower_total]
        }
    }
}
if {$best eq ""} {
    error "scan stitch: no balanced split of $flop_total flops over the legs"
}
lassign $best -> lower_chains lower_extra lower_total

# Chains are numbered by their pins: the pins furthest right serve the lower
# leg, which runs to the right, and the order follows the angle around the
# pins so that chains do not cross.
set by_pin {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend by_pin [list $chain [expr {[lindex $in_pin($chain) 0] + [lindex $out_pin($chain) 0]}]]
}
set by_pin [lmap item [lsort -real -decreasing -index 1 $by_pin] { lindex $item 0 }]

set leg_chains(lower) [lrange $by_pin 0 [expr {$lower_chains - 1}]]
set leg_chains(upper) [lrange $by_pin $lower_chains end]
set position 0
foreach leg {lower upper} {
    foreach chain $leg_chains($leg) {
        set chain_leg($chain) $leg
        if {$leg eq "lower"} {
            set chain_length($chain) [expr {$base + ($position < $lower_extra)}]
        } else {
            set chain_length($chain) [expr {$base + ($position - $lower_chains < $extra - $lower_extra)}]
        }
        incr position
    }
}

# ------------------------------------------------------------------------------
# Chain that carries the foreign clock
# ------------------------------------------------------------------------------

# The chain whose wedge of its leg lies nearest to the leg's foreign flops.
set foreign_chains {}
foreach leg {lower upper} {
    set group $foreign_in($leg)
    if {![llength $group]} {
        continue
    }
    set pool   [concat [expr {$leg eq "lower" ? $lower_only : $upper_only}] $group $corner]
    set angles [lsort -real [lmap inst $pool { angle_of $flop_x($inst) $flop_y($inst) }]]
    set sum 0.0
    foreach inst $group {
        set sum [expr {$sum + [angle_of $flop_x($inst) $flop_y($inst)]}]
    }
    set mean [expr {$sum / [llength $group]}]
    set rank 0
    while {$rank < [llength $angles] && [lindex $angles $rank] < $mean} {
        incr rank
    }
    set count [llength $leg_chains($leg)]
    set slot  [expr {min($count - 1, $rank * $count / max(1, [llength $angles]))}]

    # A chain holds at most its length less the tail, so a large group
    # takes neighbouring chains too.
    set left  [llength $group]
    set group [lsort -command {apply {{a b} {
        expr {[radius_of $::flop_x($a) $::flop_y($a)] < [radius_of $::flop_x($b) $::flop_y($b)] ? -1 : 1}
    }}} $group]
    while {$left > 0} {
        if {$slot >= $count} {
            error "scan stitch: [llength $foreign_in($leg)] flops off $main_clock exceed the $leg leg's chains"
        }
        set chain [lindex $leg_chains($leg) $slot]
        set take  [expr {min($left, $chain_length($chain) - 1)}]
        set chain_foreign($chain) [lrange $group 0 [expr {$take - 1}]]
        set group [lrange $group $take end]
        lappend foreign_chains $chain
        set left [expr {$left - $take}]
        incr slot
    }
}

# ------------------------------------------------------------------------------
# Heads and tails
# ------------------------------------------------------------------------------

# Each chain starts and ends on the free flop nearest to its pin in its leg,
# on the ungated root. A tail is never a synchronizer's first stage.
set free [dict create]
foreach {leg group} [list lower $lower_only upper $upper_only both $corner] {
    foreach inst $group {
        dict set free $inst 1
        set flop_leg($inst) $leg
    }
}

# The ends are pulled beside their pins below. Registers of the decoder's
# recurrence that became ends that way lost 40 ps (three lanes), or were
# pulled back over 30 um from their pins by timing repair once clock gates
# left fewer free flops on the ungated root (two lanes). A flop with less
# placed setup slack than chain_end_slack on its data input or output is
# therefore passed over.
if {![info exists chain_end_slack]} {
    set chain_end_slack 100.0
}
estimate_parasitics -placement
set end_slack_floor $chain_end_slack
proc end_slack_ok {inst} {
    if {$::end_slack_floor eq ""} {
        return 1
    }
    if {![info exists ::end_slack($inst)]} {
        set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
        set slack inf
        foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == D || lib_pin_name == QN"] {
            set value [get_property $pin slack_max]
            if {[string is double -strict $value] && $value < $slack} {
                set slack $value
            }
        }
        set ::end_slack($inst) $slack
    }
    expr {$::end_slack($inst) >= $::end_slack_floor}
}

proc nearest_free {point leg tail} {
    lassign $point px py
    set best ""
    set best_distance 0
    dict for {inst -} $::free {
        set x $::flop_x($inst)
        set y $::flop_y($inst)
        if {$::flop_leg($inst) ni [list $leg both]} {
            continue
        }
        if {($tail && $::flop_first($inst)) || [gated $inst]} {
            continue
        }
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {($best eq "" || $distance < $best_distance) && [end_slack_ok $inst]} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "scan stitch: no free flop for a chain end in the $leg leg"
    }
    dict unset ::free $best
    return $best
}

foreach chain $by_pin {
    if {![info exists chain_foreign($chain)]} {
        set chain_head($chain) [nearest_free $in_pin($chain) $chain_leg($chain) 0]
    }
    set chain_tail($chain) [nearest_free $out_pin($chain) $chain_leg($chain) 1]
}

# The placer leaves the ground next to the scan pins nearly empty, since
# nothing there connects to them before the stitch. A head or tail further
# than the reach from its pin is moved beside it, so that the shift ports
# see one short wire, and the detailed placement legalizes it.
set end_reach [expr {10 * [$block getDefUnits]}]
set pulled 0
proc pull_to_pin {inst point} {
    lassign $point px py
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {$px - $width / 2}]
    set y [expr {$py < $::notch_bottom ? $::die_bottom + 2 * $height : $py - 3 * $height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set ::flop_x($inst) [expr {$x + $width / 2}]
    set ::flop_y($inst) [expr {$y + $height / 2}]
}
foreach chain $by_pin {
    foreach {end point} [list head $in_pin($chain) tail $out_pin($chain)] {
        if {![info exists chain_${end}($chain)]} {
            continue
        }
        set inst [set chain_${end}($chain)]
        lassign $point px py
        if {abs($flop_x($inst) - $px) + abs($flop_y($inst) - $py) > $end_reach} {
            pull_to_pin $inst $point
            incr pulled
        }
    }
}

# ------------------------------------------------------------------------------
# Bodies
# ------------------------------------------------------------------------------

# The flops behind one clock gate are stitched as one run. Scan neighbours
# behind two different gates see the skew between the gated branches in
# shift, and their hold misses reached the repair on the routed database. The
# ungated root counts as a group of its own.
set body(lower) {}
set body(upper) {}
set spare {}
dict for {inst -} $free {
    if {$flop_leg($inst) eq "both"} {
        lappend spare $inst
    } else {
        lappend body($flop_leg($inst)) $inst
    }
}

set need_lower 0
foreach chain $leg_chains(lower) {
    set used [expr {[info exists chain_foreign($chain)] ? [llength $chain_foreign($chain)] : 1}]
    incr need_lower [expr {$chain_length($chain) - $used - 1}]
}
set take [expr {$need_lower - [llength $body(lower)]}]
if {$take < 0 || $take > [llength $spare]} {
    error "scan stitch: the lower leg needs $need_lower body flops and holds [llength $body(lower)] of its own"
}

# Corner split
# The lower leg takes corner flops in the order of their score. A gate's
# corner flops move as one, to the leg that already holds the rest of its
# group, and are cut only where root flops cannot make up the count.
foreach leg {lower upper} {
    foreach inst $body($leg) {
        set group_in($flop_group($inst),$leg) 1
    }
}
set units {}
foreach inst $spare {
    if {[gated $inst]} {
        lappend corner_members($flop_group($inst)) $inst
    } else {
        lappend units [list [list $inst] 1 [corner_score $flop_x($inst) $flop_y($inst)]]
    }
}
foreach group [lsort [array names corner_members]] {
    set scored [lmap inst $corner_members($group) { list $inst [corner_score $flop_x($inst) $flop_y($inst)] }]
    set scored [lsort -real -index 1 $scored]
    set sum 0.0
    foreach item $scored {
        set sum [expr {$sum + [lindex $item 1]}]
    }
    set lower [info exists group_in($group,lower)]
    set upper [info exists group_in($group,upper)]
    set side  [expr {$lower && !$upper ? 0 : ($upper && !$lower ? 2 : 1)}]
    lappend units [list [lmap item $scored { lindex $item 0 }] $side [expr {$sum / [llength $scored]}]]
}
set units [lsort -integer -index 1 [lsort -real -index 2 $units]]

set deferred {}
foreach unit $units {
    set insts [lindex $unit 0]
    if {[llength $body(lower)] + [llength $insts] <= $need_lower} {
        lappend body(lower) {*}$insts
    } else {
        lappend deferred $insts
    }
}
foreach insts $deferred {
    set room [expr {$need_lower - [llength $body(lower)]}]
    lappend body(lower) {*}[lrange $insts 0 [expr {$room - 1}]]
    lappend body(upper) {*}[lrange $insts $room end]
}

# Outward by radius in bands of 3 um, across each band in alternate
# directions, so that neighbours in the chain are neighbours on the die.
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        set radius [radius_of $::flop_x($inst) $::flop_y($inst)]
        set band   [expr {int($radius / 3000.0)}]
        set angle  [angle_of $::flop_x($inst) $::flop_y($inst)]
        lappend keyed [list $inst $band [expr {$band % 2 ? -$angle : $angle}]]
    }
    set keyed [lsort -real -index 2 $keyed]
    lmap item [lsort -integer -index 1 $keyed] { lindex $item 0 }
}

# Units of a leg in angle around the pins: each root flop alone, and each
# gate's flops as one unit at their mean angle, in their serpentine order.
proc leg_units {insts} {
    set keyed {}
    foreach inst $insts {
        if {[gated $inst]} {
            lappend members($::flop_group($inst)) $inst
        } else {
            lappend keyed [list [list $inst] [angle_of $::flop_x($inst) $::flop_y($inst)]]
        }
    }
    foreach group [lsort [array names members]] {
        set sum 0.0
        foreach inst $members($group) {
            set sum [expr {$sum + [angle_of $::flop_x($inst) $::flop_y($inst)]}]
        }
        lappend keyed [list [serpentine $members($group)] [expr {$sum / [llength $members($group)]}]]
    }
    lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }
}

# Cut into chains
# A chain may run up to chain_slack flops off its balanced length so that a
# group can stay whole, and the leg's running count strays no further than
# that, so the leg's last chain stays in range as well. Lengths then differ by
# at most 9. A group that does not fit waits for the next chain while root
# flops from further round make up the count. It is cut only when it is
# larger than any chain or when nothing else is left to fill with.
set chain_slack 4

# Returns the number of groups cut and the body of each chain.
proc cut_units {units targets} {
    set slack  $::chain_slack
    set cuts   0
    set bodies {}
    set drift  0
    set index  0
    foreach target $targets {
        set goal [expr {$target - $drift}]
        set low  [expr {$target - $slack + max(0, -$drift)}]
        set high [expr {$target + $slack - max(0, $drift)}]

        set taken {}
        if {[incr index] == [llength $targets]} {
            set taken [concat {*}$units]
            set units {}
        }
        while {[llength $taken] < $goal && [llength $units]} {
            set unit [lindex $units 0]
            if {[llength $taken] + [llength $unit] <= $high} {
                lappend taken {*}$unit
                set units [lrange $units 1 end]
                continue
            }
            if {[llength $taken] >= $low} {
                break
            }
            # A group larger than any chain starts on a chain of its own
            # where its rest would not fit the next one either.
            set rest [expr {[llength $unit] - $goal + [llength $taken]}]
            if {[llength $unit] <= $target + $slack || $rest > $target + $slack} {
                set next 1
                while {[llength $taken] < $goal && $next < [llength $units]} {
                    set other [lindex $units $next]
                    if {[llength $taken] + [llength $other] <= $high} {
                        lappend taken {*}$other
                        set units [lreplace $units $next $next]
                    } else {
                        incr next
                    }
                }
                if {[llength $taken] >= $low} {
                    break
                }
            }
            set room [expr {$goal - [llength $taken]}]
            lappend taken {*}[lrange $unit 0 [expr {$room - 1}]]
            set units [lreplace $units 0 0 [lrange $unit $room end]]
            incr cuts
        }
        if {abs([llength $taken] - $target) > $slack} {
            error "scan stitch: a chain takes [llength $taken] body flops against $target"
        }
        set drift [expr {$drift + [llength $taken] - $target}]
        lappend bodies $taken
    }
    list $cuts $bodies
}

# The leg is cut from both ends of its angle order, and the way with fewer
# cut groups is kept. Groups bunched at the end of the order would otherwise
# find no root flops left to share their chains.
set group_cuts 0
foreach leg {lower upper} {
    set units   [leg_units $body($leg)]
    set targets {}
    foreach chain $leg_chains($leg) {
        if {[info exists chain_foreign($chain)]} {
            lappend targets [expr {$chain_length($chain) - [llength $chain_foreign($chain)] - 1}]
        } else {
            lappend targets [expr {$chain_length($chain) - 2}]
        }
    }
    lassign [cut_units $units $targets] cuts bodies
    set reversed [lmap unit [lreverse $units] { lreverse $unit }]
    lassign [cut_units $reversed [lreverse $targets]] back_cuts back_bodies
    if {$back_cuts < $cuts} {
        set cuts   $back_cuts
        set bodies [lreverse $back_bodies]
    }
    incr group_cuts $cuts

    foreach chain $leg_chains($leg) target $targets taken $bodies {
        set chain_length($chain) [expr {$chain_length($chain) + [llength $taken] - $target}]
        set chain_taken($chain) $taken
    }
}

# Foreign segments by nearest neighbour from the flop nearest the scan input.
proc nearest_walk {insts point} {
    lassign $point px py
    set walk {}
    while {[llength $insts]} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $insts {
            set distance [expr {abs($::flop_x($inst) - $px) + abs($::flop_y($inst) - $py)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $insts $best]
        lappend walk $inst
        set insts [lreplace $insts $best $best]
        set px $::flop_x($inst)
        set py $::flop_y($inst)
    }
    return $walk
}

proc walk_length {start insts end} {
    lassign $start px py
    set length 0
    foreach inst $insts {
        set length [expr {$length + abs($::flop_x($inst) - $px) + abs($::flop_y($inst) - $py)}]
        set px $::flop_x($inst)
        set py $::flop_y($inst)
    }
    expr {$length + abs([lindex $end 0] - $px) + abs([lindex $end 1] - $py)}
}

proc mean_radius {insts} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [radius_of $::flop_x($inst) $::flop_y($inst)]}]
    }
    expr {$sum / [llength $insts]}
}

proc by_angle {insts} {
    set keyed [lmap inst $insts { list $inst [angle_of $::flop_x($inst) $::flop_y($inst)] }]
    lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }
}

proc location {inst} {
    list $::flop_x($inst) $::flop_y($inst)
}

# Order within a chain
# A chain of root flops alone goes out along one half of its wedge and back
# along the other, leaving on the side of the scan input. A chain that holds
# gated groups enters each of them once and keeps its root flops in one run
# beside the head or the tail, which are root flops too. It runs out along
# the root and back in through the groups, or out through the groups and back
# along the root, whichever is shorter.
set first_stages_moved 0
foreach chain $by_pin {
    set taken $chain_taken($chain)
    if {[info exists chain_foreign($chain)]} {
        set chain_walk($chain) [nearest_walk $chain_foreign($chain) $in_pin($chain)]

        # The last foreign flop drives the lockup latch's data pin, which a
        # synchronizer's first stage must not, so the last flop of the walk
        # that is no first stage moves to its end.
        set walk $chain_walk($chain)
        for {set index [expr {[llength $walk] - 1}]} {$index >= 0} {incr index -1} {
            if {!$flop_first([lindex $walk $index])} break
        }
        if {$index < 0} {
            error "scan stitch: every flop off $main_clock in chain $chain is a synchronizer's first stage"
        }
        if {$index < [llength $walk] - 1} {
            set last [lindex $walk $index]
            set chain_walk($chain) [concat [lreplace $walk $index $index] [list $last]]
            incr first_stages_moved
        }
        set start [location [lindex $chain_walk($chain) end]]
    } else {
        set start [location $chain_head($chain)]
    }
    set end [location $chain_tail($chain)]

    set root {}
    set pieces [dict create]
    foreach inst $taken {
        if {[gated $inst]} {
            dict lappend pieces $flop_group($inst) $inst
        } else {
            lappend root $inst
        }
    }

    if {![dict size $pieces] && [info exists chain_foreign($chain)]} {
        # In from the far end of the wedge toward the tail.
        set chain_body($chain) [lreverse [serpentine $root]]
        continue
    }
    if {![dict size $pieces]} {
        set root  [by_angle $root]
        set half  [expr {[llength $root] / 2}]
        set right [lrange $root 0 [expr {$half - 1}]]
        set left  [lrange $root $half end]
        if {[lindex $in_pin($chain) 0] < [lindex $out_pin($chain) 0]} {
            lassign [list $left $right] right left
        }
        set chain_body($chain) [concat [serpentine $right] [lreverse [serpentine $left]]]
        continue
    }

    set outward [lsort -real -index 1 [lmap {group insts} $pieces { list $insts [mean_radius $insts] }]]
    set root_out [serpentine $root]
    set groups_in  {}
    set groups_out {}
    foreach item [lreverse $outward] {
        lappend groups_in {*}[lreverse [serpentine [lindex $item 0]]]
    }
    foreach item $outward {
        lappend groups_out {*}[serpentine [lindex $item 0]]
    }
    set first  [concat $root_out $groups_in]
    set second [concat $groups_out [lreverse $root_out]]
    if {[walk_length $start $first $end] <= [walk_length $start $second $end]} {
        set chain_body($chain) $first
    } else {
        set chain_body($chain) $second
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst} {
    set pin [$inst findITerm [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

proc link {from_net inst} {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
        error "scan stitch: [$inst getName] is stitched already"
    }
    $pin connect $from_net
}

proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus PLACED
}

# The tie or constant that drives a scan output in the netlist goes, and with
# it any cell that is then left without loads.
proc drop_driver {net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        $term disconnect
        set used 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend inputs [$other getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads 0
            foreach other [$input getITerms] {
                incr loads [expr {![$other isOutputSignal]}]
            }
            if {$loads == 0 && ![llength [$input getBTerms]]} {
                drop_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

proc flavor_of {inst} {
    regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}
}

set latches 0
set stitch_length 0
set gate_changes 0
set chain_order {}
foreach chain [lsort -integer $by_pin] {
    set order {}
    if {[info exists chain_foreign($chain)]} {
        set walk $chain_walk($chain)
        lappend order {*}$walk
        set last [lindex $walk end]
        set latch_master [$db findMaster DLLx1_ASAP7_75t_[flavor_of $last]]
        set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$latch findITerm D]   connect [output_net $last]
        [$latch findITerm Q]   connect [odb::dbNet_create $block scan_lockup_${chain}_q]
        place_near $latch $flop_x($last) [[$last getBBox] yMin]
        set flop_x($latch) $flop_x($last)
        set flop_y($latch) $flop_y($last)
        lappend order $latch
        incr latches
    } else {
        lappend order $chain_head($chain)
    }
    lappend order {*}$chain_body($chain) $chain_tail($chain)

    set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in_port connect $port_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$chain]
    set scan_in [odb::dbNet_create $block scan_in_buffer_${chain}_y]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $scan_in
    place_near $buffer {*}$in_pin($chain)
    set previous ""
    set previous_group ""
    set px [lindex $in_pin($chain) 0]
    set py [lindex $in_pin($chain) 1]
    foreach inst $order {
        if {$previous eq ""} {
            link $scan_in $inst
        } elseif {[string match DLL* [[$inst getMaster] getName]]} {
        } elseif {[string match DLL* [[$previous getMaster] getName]]} {
            link [[$previous findITerm Q] getNet] $inst
        } else {
            link [output_net $previous] $inst
        }
        set stitch_length [expr {$stitch_length + abs($flop_x($inst) - $px) + abs($flop_y($inst) - $py)}]
        set px $flop_x($inst)
        set py $flop_y($inst)
        set previous $inst
        if {[info exists flop_group($inst)]} {
            if {$previous_group ne "" && $flop_group($inst) ne $previous_group} {
                incr gate_changes
            }
            set previous_group $flop_group($inst)
            if {[gated $inst]} {
                set group_leg($flop_group($inst),$chain_leg($chain)) 1
            }
        }
    }

    set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
    set scan_out [$scan_out_port getNet]
    if {$scan_out eq "NULL"} {
        set scan_out [odb::dbNet_create $block "scan_out\[$chain\]"]
        $scan_out_port connect $scan_out
    } else {
        drop_driver $scan_out
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_[flavor_of $previous]] scan_out_buffer_$chain]
    [$buffer findITerm A] connect [output_net $previous]
    [$buffer findITerm Y] connect $scan_out
    place_near $buffer $flop_x($previous) [[$previous getBBox] yMin]

    lappend chain_order [list $chain $chain_leg($chain) $chain_length($chain) [lmap inst $order { $inst getName }]]
}

# ------------------------------------------------------------------------------
# Chain description
# ------------------------------------------------------------------------------

# One line a chain: index, leg, scan flops, and the cells from scan_in to
# scan_out. Every scan flop inverts, the lockup latch does not.
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "# chain leg length order"
foreach item $chain_order {
    lassign $item chain leg length names
    puts $out "$chain $leg $length [join $names { }]"
}
close $out

set lengths [lmap item $chain_order { lindex $item 2 }]
puts [format "scan stitch: %6d scan flops in %d chains (%d lower, %d upper), %d to %d long" \
          $flop_total $chain_count [llength $leg_chains(lower)] [llength $leg_chains(upper)] \
          [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
puts [format "scan stitch: %6d flops off %s behind %d lockup latches" [llength $foreign] $main_clock $latches]
puts [format "scan stitch: %6d synchronizer first stages kept off the tails and lockup latches, %d moved" \
          $first_stages $first_stages_moved]
puts [format "scan stitch: %6d chain ends moved beside their pins" $pulled]
if {$end_slack_floor ne ""} {
    set passed 0
    foreach {inst slack} [array get end_slack] {
        incr passed [expr {$slack < $end_slack_floor}]
    }
    puts [format "scan stitch: %6d flops near the pins passed over as ends, under %.0f ps of setup slack" $passed $end_slack_floor]
}
puts [format "scan stitch: %6d links between flops behind different clock gates" $gate_changes]
set both_legs 0
foreach key [array names group_leg *,lower] {
    if {[info exists group_leg([string range $key 0 end-6],upper)]} {
        incr both_legs
    }
}
puts [format "scan stitch: %6d gate groups cut between chains of a leg, %d between the legs" $group_cuts $both_legs]
puts [format "scan stitch: %6.0f um of chain, Manhattan" [expr {$stitch_length / double([$block getDefUnits])}]]
puts "scan stitch: chains written to $chain_file"
