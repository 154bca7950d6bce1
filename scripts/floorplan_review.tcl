# ------------------------------------------------------------------------------
# floorplan_review.tcl  Descriptor channels, aligner area and window route
# ------------------------------------------------------------------------------
# REPORT_DB names a placed database, REPORT_SDC the constraints and REPORT_DIR
# the folder for review.txt and congestion.csv. The placement is routed
# globally in memory, and the database is left as it was.

source flow/setup.tcl

read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
set_parasitics
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set out_dir $::env(REPORT_DIR)
file mkdir $out_dir
set report [open $out_dir/review.txt w]

proc say {text} {
    puts $::report $text
    puts $text
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc box_um {inst} {
    set bbox [$inst getBBox]
    list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]
}

proc centre {inst} {
    lassign [box_um $inst] x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# Distance between two boxes, 0 where they touch or overlap
proc gap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0.0, max($bx1 - $ax2, $ax1 - $bx2))}]
    set dy [expr {max(0.0, max($by1 - $ay2, $ay1 - $by2))}]
    expr {hypot($dx, $dy)}
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan review: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# Flops of a unit, by the instance prefix that synthesis keeps
proc unit_registers {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $prefix* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set points [[$block getDieAreaPolygon] getPoints]
set xs [lmap point $points { um [lindex $point 0] }]
set ys [lmap point $points { um [lindex $point 1] }]
set width  [tcl::mathfunc::max {*}$xs]
set height [tcl::mathfunc::max {*}$ys]
foreach x $xs y $ys {
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
        set notch_x $x
        set notch_y $y
    }
}
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
say [format "database   %s" $::env(REPORT_DB)]
say [format "outline    box %.3f x %.3f um, notch from x %.3f y %.3f, L %.1f um2" $width $height $notch_x $notch_y $l_area]

# ------------------------------------------------------------------------------
# Macro places
# ------------------------------------------------------------------------------

say "\nmacro                               master            x_um      y_um      orient"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
foreach entry [lsort -index 0 $macros] {
    lassign $entry name inst
    lassign [box_um $inst] x1 y1
    say [format "%-35s %-17s %8.3f  %8.3f  %s" $name [[$inst getMaster] getName] $x1 $y1 [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Decoder extent
# ------------------------------------------------------------------------------
# The box that holds the middle 90% of the decoder's registers in each
# direction, so that a few stragglers do not set it.

set decoder_x {}
set decoder_y {}
foreach inst [unit_registers u_decoder.] {
    lassign [centre $inst] x y
    lappend decoder_x $x
    lappend decoder_y $y
}
if {[llength $decoder_x] < 100} {
    error "floorplan review: [llength $decoder_x] decoder registers"
}
set decoder [list [percentile $decoder_x 0.05] [percentile $decoder_y 0.05] \
                  [percentile $decoder_x 0.95] [percentile $decoder_y 0.95]]
say [format "\ndecoder    %d registers, middle 90%% in x %.1f to %.1f, y %.1f to %.1f" \
    [llength $decoder_x] {*}[lmap i {0 2 1 3} { lindex $decoder $i }]]

# ------------------------------------------------------------------------------
# Descriptor pin channels
# ------------------------------------------------------------------------------
# The channel is the strip between the facing pin edges of a pair. The
# distances run from the channel to the nearest decoder register and to the
# registers that the pair's read data reaches (its compare and decode), as
# the nearest, the median and the 90th percentile. Slack is the worst setup
# at SS on estimated wires from the pair's read data and into its address,
# enable and write pins.

proc worst_setup {from to} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$from {*}$to]
    if {![llength $paths]} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

proc macro_pins {inst direction} {
    set found {}
    foreach pin [get_pins -filter "direction == $direction" [string map {[ \\[ ] \\]} [$inst getName]]/*] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend found $pin
        }
    }
    return $found
}

proc slack_text {value} {
    expr {$value eq "" ? "none" : [format "%+.1f ps" $value]}
}

set decoder_boxes [lmap inst [unit_registers u_decoder.] { box_um $inst }]

say "\npair   channel x_um        channel y_um        nearest decoder   read data reaches               slack from read data   slack into pins"
set channels {}
set lane 0
while {1} {
    set ways {}
    foreach way {0 1} {
        set matches [lsearch -all -inline -index 0 -glob $macros "*u_descriptor_l${lane}w$way.u_macro"]
        if {[llength $matches] == 1} {
            lappend ways [lindex $matches 0 1]
        }
    }
    if {[llength $ways] != 2} break
    lassign [box_um [lindex $ways 0]] a1 b1 a2 b2
    lassign [box_um [lindex $ways 1]] c1 d1 c2 d2
    set channel [list [expr {min($a2, $c2)}] [expr {max($b1, $d1)}] [expr {max($a1, $c1)}] [expr {min($b2, $d2)}]]

    set nearest inf
    foreach box $decoder_boxes {
        set nearest [expr {min($nearest, [gap $channel $box])}]
    }

    set reads  [concat {*}[lmap inst $ways { macro_pins $inst output }]]
    set inputs [concat {*}[lmap inst $ways { macro_pins $inst input }]]
    set reached {}
    foreach pin [get_fanout -from $reads -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL"} {
            lappend reached [gap $channel [box_um $inst]]
        }
    }
    if {![llength $reached]} {
        error "floorplan review: the read data of lane $lane reaches no register"
    }
    set from_slack [worst_setup [list -from $reads] {}]
    set into_slack [worst_setup {} [list -to $inputs]]
    say [format "lane %d %7.1f to %7.1f   %7.1f to %7.1f   %6.1f um         %4d ends, %5.1f / %5.1f / %5.1f um   %10s             %10s" \
        $lane [lindex $channel 0] [lindex $channel 2] [lindex $channel 1] [lindex $channel 3] $nearest \
        [llength $reached] [tcl::mathfunc::min {*}$reached] [percentile $reached 0.5] [percentile $reached 0.9] \
        [slack_text $from_slack] [slack_text $into_slack]]
    lappend channels $lane $channel
    incr lane
}
if {$lane == 0} {
    error "floorplan review: no descriptor pair"
}

# ------------------------------------------------------------------------------
# Aligner zone
# ------------------------------------------------------------------------------
# Between the byte buffer banks, from the left edge to the descriptor bank
# nearest to it below the top row. Its remaining area is the row area that
# no cell holds.

lassign [box_um [find_macro *u_buffer_bank0.u_macro]] -> -> -> zone_bottom
lassign [box_um [find_macro *u_buffer_bank1.u_macro]] -> zone_top
set zone_right $notch_x
foreach {lane channel} $channels {
    foreach entry $macros {
        lassign $entry name inst
        if {![string match "*u_descriptor_l${lane}w*" $name]} continue
        lassign [box_um $inst] x1 y1 x2 y2
        if {$y1 < $zone_top && $y2 > $zone_bottom && $x1 < $zone_right} {
            set zone_right $x1
        }
    }
}
set zone [list 0.0 $zone_bottom $zone_right $zone_top]

proc overlap_area {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
    expr {$w > 0 && $h > 0 ? $w * $h : 0.0}
}

set row_area 0.0
foreach row [$block getRows] {
    set bbox [$row getBBox]
    set row_area [expr {$row_area + [overlap_area $zone [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set cell_area [expr {$cell_area + [overlap_area $zone [box_um $inst]]}]
}
say [format "\naligner    zone x 0.0 to %.1f, y %.1f to %.1f: %.1f um2 of rows, %.1f um2 of cells (taps included), %.1f um2 remaining, %.1f%% full" \
    $zone_right $zone_bottom $zone_top $row_area $cell_area [expr {$row_area - $cell_area}] [expr {100.0 * $cell_area / $row_area}]]

# The aligner's cells are its flops and the cells that feed only them: the
# fan-in of the aligner's flops less that of every other register, macro and
# output.
proc in_zone {inst} {
    lassign [centre $inst] x y
    expr {$x >= 0 && $x <= $::zone_right && $y >= $::zone_bottom && $y <= $::zone_top}
}
set aligner_registers [unit_registers u_ingress.]
set aligner_cells [get_cells [lmap inst $aligner_registers { string map {[ \\[ ] \\]} [$inst getName] }]]
set aligner_inputs [get_pins -of_objects $aligner_cells -filter "direction == input"]
set other_inputs {}
foreach cell [get_cells *] {
    if {[lsearch -exact $aligner_cells $cell] >= 0} continue
    if {![get_property $cell is_sequential] && ![get_property $cell is_macro]} continue
    lappend other_inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
}
set others {}
foreach cell [get_fanin -to [concat $other_inputs [get_ports -filter "direction == output"]] -flat -only_cells] {
    dict set others [get_full_name $cell] 1
}
set own_area 0.0
set own_in_zone 0.0
set own_count 0
set cone_area 0.0
foreach cell [concat $aligner_cells [get_fanin -to $aligner_inputs -flat -only_cells]] {
    set name [get_full_name $cell]
    if {[info exists counted($name)]} continue
    set counted($name) 1
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] && ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    if {[lsearch -exact $aligner_registers $inst] < 0 && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set cone_area [expr {$cone_area + $area}]
    if {[dict exists $others $name]} continue
    set own_area [expr {$own_area + $area}]
    incr own_count
    if {[in_zone $inst]} {
        set own_in_zone [expr {$own_in_zone + $area}]
    }
}
set flops_in_zone 0
foreach inst $aligner_registers {
    incr flops_in_zone [in_zone $inst]
}
say [format "aligner    %d flops, %d (%.1f%%) in the zone" [llength $aligner_registers] $flops_in_zone \
    [expr {100.0 * $flops_in_zone / max(1, [llength $aligner_registers])}]]
say [format "aligner    %d cells of its own, %.1f um2, %.1f um2 (%.1f%%) in the zone; all of them would fill %.1f%% of its rows" \
    $own_count $own_area $own_in_zone [expr {100.0 * $own_in_zone / max(1e-9, $own_area)}] [expr {100.0 * $own_area / $row_area}]]
say [format "aligner    %.1f um2 with the cells that it shares with other units, %.1f%% of the zone's rows" \
    $cone_area [expr {100.0 * $cone_area / $row_area}]]

# ------------------------------------------------------------------------------
# Window
# ------------------------------------------------------------------------------
# The window registers of the aligner, their wire and worst setup, and every
# signal net across the two cuts that bound the lane 2 pair's band: the line
# between the aligner's zone and the pair, and the pair's east edge, over the
# height from byte buffer bank 0 to the pair's top. A net crosses a cut when
# its pins lie on both sides of it and its pins' span overlaps that height.

set window_pattern {u_ingress.*window?_data*}
if {[info exists ::env(REPORT_WINDOW)] && $::env(REPORT_WINDOW) ne ""} {
    set window_pattern $::env(REPORT_WINDOW)
}
set window_registers {}
foreach inst $aligner_registers {
    if {[string match $window_pattern [$inst getName]]} {
        lappend window_registers $inst
    }
}
set window_slack [worst_setup [list -from [lmap inst $window_registers { get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK }]] {}]
set wire 0.0
foreach inst $window_registers {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach other [[$term getNet] getITerms] {
            lassign [$other getAvgXY] -> x y
            lappend xs [um $x]
            lappend ys [um $y]
        }
        if {[llength $xs] < 2} continue
        set wire [expr {$wire + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
}
say [format "\nwindow     %d registers (%s), %.0f um of wire (half perimeter), worst setup from them %s" \
    [llength $window_registers] $window_pattern $wire [slack_text $window_slack]]

set cuts {}
if {[dict exists $channels 2]} {
    lassign [box_um [find_macro *u_descriptor_l2w0.u_macro]] pair_left pair_bottom -> pair_top
    lassign [box_um [find_macro *u_descriptor_l2w1.u_macro]] -> -> pair_right
    set cuts [list $zone_right $pair_right]
    set cut_low  $zone_bottom
    set cut_high $pair_top
}
foreach cut $cuts {
    set crossing($cut) 0
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![llength $cuts]} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {$found} {
            lappend xs [um $x]
            lappend ys [um $y]
        }
    }
    if {[llength $xs] < 2} continue
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    if {$high < $cut_low || $low > $cut_high} continue
    foreach cut $cuts {
        if {[tcl::mathfunc::min {*}$xs] < $cut && [tcl::mathfunc::max {*}$xs] > $cut} {
            incr crossing($cut)
        }
    }
}

# ------------------------------------------------------------------------------
# Global route in memory
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion

set grid [$block getGCellGrid]
set grid_x [lmap value [$grid getGridX] { um $value }]
set grid_y [lmap value [$grid getGridY] { um $value }]
lappend grid_x $width
lappend grid_y $height
set layers {M2 M3 M4 M5 M6 M7}

# Usage and capacity of every gcell over the signal layers, summed into tiles
# of five gcells for the picture, and by layer within the band under lane
# 2's pair and over the whole die.
set tile 5
set csv [open $out_dir/congestion.csv w]
puts $csv "x1_um,y1_um,x2_um,y2_um,usage,capacity,overflow"
set band {}
if {[llength $cuts]} {
    set band [list $pair_left $zone_bottom $pair_right $pair_bottom]
}
set band_cells 0
set die_cells 0
foreach layer $layers {
    set die_full($layer) 0
    foreach cut $cuts {
        set cut_used($cut,$layer) 0
        set cut_capacity($cut,$layer) 0
    }
    set used($layer) 0
    set capacity($layer) 0
    set band_used($layer) 0
    set band_capacity($layer) 0
    set band_full($layer) 0
    set over($layer) 0
}
set count_x [expr {[llength $grid_x] - 1}]
set count_y [expr {[llength $grid_y] - 1}]
for {set i 0} {$i < $count_x} {incr i $tile} {
    for {set j 0} {$j < $count_y} {incr j $tile} {
        set tile_used 0
        set tile_capacity 0
        set tile_over 0
        for {set a $i} {$a < min($i + $tile, $count_x)} {incr a} {
            for {set b $j} {$b < min($j + $tile, $count_y)} {incr b} {
                set x [expr {([lindex $grid_x $a] + [lindex $grid_x $a+1]) / 2}]
                set y [expr {([lindex $grid_y $b] + [lindex $grid_y $b+1]) / 2}]
                set in_band [expr {[llength $band] && $x > [lindex $band 0] && $x < [lindex $band 2] && $y > [lindex $band 1] && $y < [lindex $band 3]}]
                set on_cut {}
                foreach cut $cuts {
                    if {[lindex $grid_x $a] <= $cut && $cut < [lindex $grid_x $a+1] && $y > $cut_low && $y < $cut_high} {
                        lappend on_cut $cut
                    }
                }
                incr band_cells $in_band
                incr die_cells
                foreach layer $layers {
                    set tech_layer [$tech findLayer $layer]
                    set u [$grid getUsage $tech_layer $a $b]
                    set c [$grid getCapacity $tech_layer $a $b]
                    set tile_used [expr {$tile_used + $u}]
                    set tile_capacity [expr {$tile_capacity + $c}]
                    set used($layer) [expr {$used($layer) + $u}]
                    set capacity($layer) [expr {$capacity($layer) + $c}]
                    if {$u > $c} {
                        set tile_over [expr {$tile_over + $u - $c}]
                        incr over($layer)
                    }
                    if {$c > 0 && $u >= $c} {
                        incr die_full($layer)
                    }
                    foreach cut $on_cut {
                        set cut_used($cut,$layer) [expr {$cut_used($cut,$layer) + $u}]
                        set cut_capacity($cut,$layer) [expr {$cut_capacity($cut,$layer) + $c}]
                    }
                    if {$in_band} {
                        set band_used($layer) [expr {$band_used($layer) + $u}]
                        set band_capacity($layer) [expr {$band_capacity($layer) + $c}]
                        if {$c > 0 && $u >= $c} {
                            incr band_full($layer)
                        }
                    }
                }
            }
        }
        set x1 [lindex $grid_x $i]
        set y1 [lindex $grid_y $j]
        set x2 [lindex $grid_x [expr {min($i + $tile, $count_x)}]]
        set y2 [lindex $grid_y [expr {min($j + $tile, $count_y)}]]
        puts $csv [format "%.3f,%.3f,%.3f,%.3f,%.0f,%.0f,%.0f" $x1 $y1 $x2 $y2 $tile_used $tile_capacity $tile_over]
    }
}
close $csv

# Full gcells are counted over every gcell of the bounding box, macros and
# notch included, where the grid's and the macros' own metal fill a layer.
say "\nlayer  die usage   overflowing gcells   full gcells of the die   band usage   full gcells of the band"
foreach layer $layers {
    say [format "%-5s  %7.1f%%   %18d   %14d (%4.1f%%)   %10s   %s" $layer \
        [expr {100.0 * $used($layer) / max(1, $capacity($layer))}] $over($layer) \
        $die_full($layer) [expr {100.0 * $die_full($layer) / $die_cells}] \
        [expr {[llength $band] ? [format "%.1f%%" [expr {100.0 * $band_used($layer) / max(1, $band_capacity($layer))}]] : "none"}] \
        [expr {[llength $band] ? [format "%d (%.1f%%)" $band_full($layer) [expr {100.0 * $band_full($layer) / max(1, $band_cells)}]] : "none"}]]
}
if {[llength $band]} {
    say [format "band       x %.1f to %.1f, y %.1f to %.1f, %d gcells" {*}[lmap i {0 2 1 3} { lindex $band $i }] $band_cells]
}

# Across a cut only the horizontal layers carry a net.
foreach cut $cuts {
    set parts {}
    set total_used 0
    set total_capacity 0
    foreach layer $layers {
        if {[[$tech findLayer $layer] getDirection] ne "HORIZONTAL"} continue
        lappend parts [format "%s %.0f of %.0f" $layer $cut_used($cut,$layer) $cut_capacity($cut,$layer)]
        set total_used [expr {$total_used + $cut_used($cut,$layer)}]
        set total_capacity [expr {$total_capacity + $cut_capacity($cut,$layer)}]
    }
    say [format "cut        x %.1f, y %.1f to %.1f: %d nets cross by their pins; tracks used %.0f of %.0f (%.1f%%): %s" \
        $cut $cut_low $cut_high $crossing($cut) $total_used $total_capacity [expr {100.0 * $total_used / max(1, $total_capacity)}] [join $parts ", "]]
}

close $report
