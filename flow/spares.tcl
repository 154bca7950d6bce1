# ------------------------------------------------------------------------------
# spares.tcl  Spare cell clusters for metal-only ECOs
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------
# Instances are spare_NN_KIND_I, with I counted within each kind of a cluster.
# The rows give the cells' order in the cluster's four rows.

set spare_mix {
    inv   INVx2_ASAP7_75t_R   2
    buf   BUFx2_ASAP7_75t_R   2
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    ao22  AO22x1_ASAP7_75t_R  1
    oa22  OA22x2_ASAP7_75t_R  1
    xor2  XOR2x1_ASAP7_75t_R  1
    flop  SDFHx1_ASAP7_75t_R  2
    icg   ICGx1_ASAP7_75t_R   1
}
set tie_masters {tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R}
set cluster_rows {
    {flop_0 inv_0 buf_0 tielo}
    {flop_1 inv_1 buf_1 tiehi}
    {icg_0 nand2_0 nand2_1 ao22_0}
    {xor2_0 oa22_0 nor2_0 nor2_1}
}

# ------------------------------------------------------------------------------
# Distribution settings
# ------------------------------------------------------------------------------
# Every logic cell must have a spare of each kind within spare_reach. The grid
# is sized for the cluster centres to lie within spare_reach less
# spare_spread, which covers the cluster's own extent and its move in
# legalization. The pitch is searched downward from pitch_start.

set spare_reach  20.0
set spare_spread 3.0
set pitch_start  32.0
set pitch_step   0.5
set pitch_floor  12.0

# Clusters keep clear of macros by their halo and of the die edge
set halo        2.0
set edge_margin 1.5

# Extra clusters go to the densest tiles between grid points, one for every
# five grid clusters.
set extra_share 0.2
set bin_size    1.0

# ------------------------------------------------------------------------------
# Outline and keep-outs
# ------------------------------------------------------------------------------

set points [[$block getDieAreaPolygon] getPoints]
set xs [lmap point $points { expr {double([lindex $point 0]) / $dbu} }]
set ys [lmap point $points { expr {double([lindex $point 1]) / $dbu} }]
set die_left   [tcl::mathfunc::min {*}$xs]
set die_right  [tcl::mathfunc::max {*}$xs]
set die_bottom [tcl::mathfunc::min {*}$ys]
set die_top    [tcl::mathfunc::max {*}$ys]

set notch_x ""
set notch_y ""
foreach x $xs y $ys {
    if {$x > $die_left && $x < $die_right && $y > $die_bottom && $y < $die_top} {
        set notch_x $x
        set notch_y $y
    }
}
if {$notch_x eq ""} {
    error "spares: the die is not an L"
}

foreach library [$db getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The core stops one row below the notch.
set core_top_right [expr {$notch_y - $row_height}]

# Boxes {x1 y1 x2 y2} in um that no cluster centre may enter: the notch, each
# macro with its halo and every placement blockage, each grown by the
# cluster's half size.
set cluster_half_width  1.5
set cluster_half_height 0.8
proc grown {x1 y1 x2 y2 by_x by_y} {
    list [expr {$x1 - $by_x}] [expr {$y1 - $by_y}] [expr {$x2 + $by_x}] [expr {$y2 + $by_y}]
}

set keep_outs [list [grown $notch_x $core_top_right $die_right $die_top $cluster_half_width $cluster_half_height]]
set halo_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }] \
        x1 y1 x2 y2
    lappend halo_boxes [grown $x1 $y1 $x2 $y2 $halo $halo]
    lappend keep_outs [grown $x1 $y1 $x2 $y2 [expr {$halo + $cluster_half_width}] [expr {$halo + $cluster_half_height}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }] \
        x1 y1 x2 y2
    lappend keep_outs [grown $x1 $y1 $x2 $y2 $cluster_half_width $cluster_half_height]
}

proc is_free {x y} {
    if {$x < $::die_left + $::edge_margin || $x > $::die_right - $::edge_margin ||
        $y < $::die_bottom + $::edge_margin || $y > $::die_top - $::edge_margin} {
        return 0
    }
    foreach box $::keep_outs {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 0
        }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Logic cells by bin
# ------------------------------------------------------------------------------
# Every standard cell but taps, fill, decap and ties counts, by its centre.
# Global placement leaves some cells over a macro, which legalization moves
# out, so such a cell is counted at the nearest edge of the macro's halo.

proc is_open {x y} {
    if {$x <= $::die_left || $x >= $::die_right || $y <= $::die_bottom || $y >= $::die_top ||
        ($x >= $::notch_x && $y >= $::core_top_right)} {
        return 0
    }
    foreach box $::halo_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 0
        }
    }
    return 1
}

# Points just outside each halo that holds the point, first from the point
# and then from each of those, for a cell between two halos. Global placement
# also leaves a few cells in the notch, which legalization moves out of it.
proc exits {x y} {
    set found {}
    foreach box [concat $::halo_boxes [list [list $::notch_x $::core_top_right $::die_right $::die_top]]] {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            lappend found [list [expr {$x1 - 0.1}] $y] [list [expr {$x2 + 0.1}] $y] \
                [list $x [expr {$y1 - 0.1}]] [list $x [expr {$y2 + 0.1}]]
        }
    }
    return $found
}

proc settle {x y} {
    if {[is_open $x $y]} {
        return [list $x $y]
    }
    set best [list $x $y]
    set best_distance inf
    foreach first [exits $x $y] {
        foreach point [concat [list $first] [exits {*}$first]] {
            lassign $point px py
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$distance < $best_distance && [is_open $px $py]} {
                set best $point
                set best_distance $distance
            }
        }
    }
    return $best
}

set logic_pattern {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)}
set logic_count 0
set bin_counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $logic_pattern [$master getName]] || ![$inst isPlaced]} continue
    if {[string match spare_* [$inst getName]]} {
        error "spares: the database already holds [$inst getName]"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    lassign [settle $x $y] x y
    dict incr bin_counts "[expr {int(floor($x / $bin_size))}] [expr {int(floor($y / $bin_size))}]"
    incr logic_count
}
set bins {}
dict for {key count} $bin_counts {
    lassign $key i j
    lappend bins [list [expr {($i + 0.5) * $bin_size}] [expr {($j + 0.5) * $bin_size}] $count]
}
# A cell lies within half a bin diagonal of its bin's centre.
set bin_reach [expr {$bin_size / sqrt(2.0)}]

# ------------------------------------------------------------------------------
# Snapping a blocked point to free area
# ------------------------------------------------------------------------------
# Offsets on a 0.5 um lattice, nearest first, searched out to half a pitch

set snap_step 0.5
proc snap_offsets {limit} {
    set offsets {}
    set reach [expr {int(ceil($limit / $::snap_step))}]
    for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
            set dx [expr {$i * $::snap_step}]
            set dy [expr {$j * $::snap_step}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance <= $limit} {
                lappend offsets [list $distance [expr {atan2($dy, $dx)}] $dx $dy]
            }
        }
    }
    lsort -real -index 0 [lsort -real -index 1 $offsets]
}

proc snap_point {x y offsets} {
    foreach offset $offsets {
        lassign $offset -> -> dx dy
        if {[is_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
            return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
    }
    return {}
}

# Points of a staggered lattice over the bounding box, centred on it: rows
# of one pitch at sqrt(3)/2 pitch apart, every other row shifted by half a
# pitch. Its deep holes, between grid points, are the same lattice moved by
# half a pitch and a third of a row, or by two thirds of a row.
proc lattice {pitch shift_x shift_y} {
    set rise   [expr {$pitch * sqrt(3.0) / 2.0}]
    set width  [expr {$::die_right - $::die_left}]
    set height [expr {$::die_top - $::die_bottom}]
    set count_x [expr {int(ceil($width / $pitch)) + 1}]
    set count_y [expr {int(ceil($height / $rise))}]
    set x0 [expr {$::die_left + ($width - ($count_x - 1.5) * $pitch) / 2.0 + $shift_x * $pitch}]
    set y0 [expr {$::die_bottom + ($height - ($count_y - 1) * $rise) / 2.0 + $shift_y * $rise}]
    set found {}
    for {set j -1} {$j <= $count_y} {incr j} {
        for {set i -1} {$i <= $count_x} {incr i} {
            set x [expr {$x0 + ($i + 0.5 * ($j & 1)) * $pitch}]
            set y [expr {$y0 + $j * $rise}]
            if {$x >= $::die_left - $pitch / 2 && $x <= $::die_right + $pitch / 2 &&
                $y >= $::die_bottom - $pitch / 2 && $y <= $::die_top + $pitch / 2} {
                lappend found [list $x $y]
            }
        }
    }
    return $found
}

proc too_close {x y taken limit} {
    foreach point $taken {
        if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) < $limit} {
            return 1
        }
    }
    return 0
}

# Grid points in free area stay; a blocked one moves to the nearest free
# point within half a pitch, or is dropped.
proc grid_clusters {pitch} {
    set offsets [snap_offsets [expr {$pitch / 2.0}]]
    set free {}
    set moved {}
    foreach point [lattice $pitch 0.0 0.0] {
        lassign $point x y
        if {[is_free $x $y]} {
            lappend free $point
        } else {
            set snapped [snap_point $x $y $offsets]
            if {[llength $snapped]} {
                lappend moved $snapped
            }
        }
    }
    set taken $free
    foreach point $moved {
        if {![too_close {*}$point $taken [expr {$pitch / 2.0}]]} {
            lappend taken $point
        }
    }
    return $taken
}

# Largest distance from a bin of logic to its nearest cluster centre
proc worst_distance {clusters} {
    set worst 0.0
    foreach bin $::bins {
        lassign $bin x y
        set nearest inf
        foreach point $clusters {
            set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
        }
    }
    expr {$worst + $::bin_reach}
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

set centre_reach [expr {$spare_reach - $spare_spread}]
set pitch $pitch_start
while {1} {
    set grid [grid_clusters $pitch]
    set worst [worst_distance $grid]
    if {$worst <= $centre_reach} break
    set pitch [expr {$pitch - $pitch_step}]
    if {$pitch < $pitch_floor} {
        error [format "spares: no pitch down to %.1f um brings every logic cell within %.1f um of a cluster" \
            $pitch_floor $centre_reach]
    }
}
puts [format "spares: grid pitch %.1f um, %d clusters, logic within %.1f um of a cluster centre (limit %.1f)" \
    $pitch [llength $grid] $worst $centre_reach]

# Grid clusters are numbered row by row from the lower left.
set grid [lsort -real -index 0 $grid]
set grid [lsort -real -index 1 $grid]

# ------------------------------------------------------------------------------
# Extra clusters where the logic is densest
# ------------------------------------------------------------------------------
# Each point between grid points owns the tile of one pitch around it. Its
# density is logic cells over the tile's free area, from the bins; tiles that
# are less than half free are passed over.

set extra_count [expr {int(round($extra_share * [llength $grid]))}]
set half [expr {$pitch / 2.0}]
set tiles {}
foreach point [concat [lattice $pitch 0.5 [expr {1.0 / 3}]] [lattice $pitch 0.0 [expr {2.0 / 3}]]] {
    lassign $point x y
    set cells 0
    foreach bin $bins {
        lassign $bin bx by count
        if {abs($bx - $x) < $half && abs($by - $y) < $half} {
            incr cells $count
        }
    }
    set free 0
    set total 0
    for {set sx [expr {$x - $half + 0.5}]} {$sx < $x + $half} {set sx [expr {$sx + 1.0}]} {
        for {set sy [expr {$y - $half + 0.5}]} {$sy < $y + $half} {set sy [expr {$sy + 1.0}]} {
            incr total
            incr free [is_free $sx $sy]
        }
    }
    if {2 * $free < $total} continue
    lappend tiles [list $x $y [expr {double($cells) / $free}]]
}
set tiles [lsort -real -decreasing -index 2 $tiles]

set offsets [snap_offsets $half]
set extras {}
set taken $grid
foreach tile $tiles {
    if {[llength $extras] >= $extra_count} break
    lassign $tile x y density
    set point [snap_point $x $y $offsets]
    if {![llength $point] || [too_close {*}$point $taken $half]} continue
    lappend extras [concat $point $density]
    lappend taken $point
}
if {[llength $extras]} {
    puts [format "spares: %d extra clusters in the densest tiles, %.2f to %.2f cells/um2" [llength $extras] \
        [lindex $extras end 2] [lindex $extras 0 2]]
}

set clusters [concat $grid [lmap extra $extras { lrange $extra 0 1 }]]
if {[llength $clusters] > 100} {
    error "spares: [llength $clusters] clusters do not fit two-digit numbers"
}

# ------------------------------------------------------------------------------
# Cells of each cluster
# ------------------------------------------------------------------------------
# Every logic input is tied low. The flops' clocks join the core clock ahead of
# the tree, and the clock gate's clock is tied low until an ECO hangs it on a
# leaf net. Outputs stay open.

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
    error "spares: the clk port has no net"
}

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    return $master
}

proc new_cell {name master_name} {
    set inst [odb::dbInst_create $::block [master_of $master_name] $name]
    if {$inst eq "NULL"} {
        error "spares: cannot create $name"
    }
    return $inst
}

set kind_counts [dict create]
set spare_area 0.0
set plan_lines {}
set number 0
foreach point $clusters {
    lassign $point cx cy
    set prefix [format "spare_%02d" $number]
    set origin [expr {$number < [llength $grid] ? "grid" : "extra"}]
    lappend plan_lines [format "%02d %-5s %9.3f %9.3f" $number $origin $cx $cy]

    set low  [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    set cells [dict create]
    dict for {kind master_name} $tie_masters {
        dict set cells $kind [new_cell ${prefix}_$kind $master_name]
    }
    [[dict get $cells tielo] findITerm L] connect $low
    [[dict get $cells tiehi] findITerm H] connect $high

    foreach {kind master_name count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [new_cell ${prefix}_${kind}_$index $master_name]
            dict set cells ${kind}_$index $inst
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
                    $term connect $clock_net
                } else {
                    $term connect $low
                }
            }
            dict incr kind_counts $kind
        }
    }

    # Four rows around the centre, snapped to sites and rows
    set row_y [expr {round(($cy - 2 * $row_height) / $row_height) * $row_height}]
    foreach row $cluster_rows {
        set width 0.0
        foreach key $row {
            set width [expr {$width + double([[[dict get $cells $key] getMaster] getWidth]) / $dbu}]
        }
        set x [expr {round(($cx - $width / 2) / $site_width) * $site_width}]
        set orient [expr {round($row_y / $row_height) % 2 ? "MX" : "R0"}]
        foreach key $row {
            set inst [dict get $cells $key]
            $inst setOrient $orient
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
            $inst setPlacementStatus PLACED
            set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
        }
        set row_y [expr {$row_y + $row_height}]
    }

    # Flops stay free: a kept flop stops the tree builder (ODB-0370).
    dict for {key inst} $cells {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {![string match flop_* $key]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr number
}

global_connect

# ------------------------------------------------------------------------------
# Plan and summary
# ------------------------------------------------------------------------------
# The plan lists every cluster, which the spare check counts against.

set plan_file [file dirname $::env(FLOW_OUTPUT)]/spares.txt
set handle [open $plan_file w]
puts $handle "# cluster origin x_um y_um; pitch $pitch um, reach $spare_reach um"
puts $handle [join $plan_lines \n]
close $handle

set spare_count [expr {[tcl::mathop::+ {*}[dict values $kind_counts]] + 2 * [llength $clusters]}]
puts [format "spares: %d clusters (%d on the grid, %d extra), %d cells, %.1f um2, %.2f%% of %d logic cells" \
    [llength $clusters] [llength $grid] [llength $extras] $spare_count $spare_area \
    [expr {100.0 * $spare_count / $logic_count}] $logic_count]
dict for {kind count} $kind_counts {
    puts [format "spares: %6d %s" $count $kind]
}
puts [format "spares: %6d tie pairs" [llength $clusters]]
