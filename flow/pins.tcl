# ------------------------------------------------------------------------------
# pins.tcl  Block pins by interface on the edges of the L
# ------------------------------------------------------------------------------
# Each interface gets a stretch of one edge, with its pins in port order and
# alternating between two layers so that neighbours can be half a pitch apart.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

proc figure {name} {
    [odb::dbDoubleProperty_find [ord::get_db_block] $name] getValue
}

proc box {name} {
    set bbox [[[ord::get_db_block] findInst $name.u_macro] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { expr {double($value) / $dbu} }
}

set width   [figure width]
set height  [figure height]
set notch_x [figure notch_x]
set notch_y [figure notch_y]

# ------------------------------------------------------------------------------
# Placing a group of ports
# ------------------------------------------------------------------------------

# Bits of a bus in port order, lowest bit first.
proc bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach term [[ord::get_db_block] getBTerms] {
            set name [$term getName]
            if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
                regexp {\[(\d+)\]$} $name -> index
                lappend found [list [expr {[info exists index] ? $index : 0}] $name]
                unset -nocomplain index
            }
        }
        if {![llength $found]} {
            error "pins: no port matches $pattern"
        }
        foreach entry [lsort -integer -index 0 $found] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# Origin and step of a layer's tracks across its direction, in microns.
proc track_pattern {layer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set lines [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    list [expr {double([lindex $lines 0]) / $dbu}] [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]
}

# Layers that a supply shape covers: its own, or a via's two metals.
proc shape_layers {box} {
    if {![$box isVia]} {
        return [[$box getTechLayer] getName]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# Supply shapes on a layer within reach of an edge, as {low high} along it.
# Via stacks count with their landing pads.
proc supply_spans {layer edge fixed reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spans {}
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {$layer ni [shape_layers $box]} continue
                lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }] x0 y0 x1 y1
                if {$edge eq "vertical"} {
                    if {$x1 < $fixed - $reach || $x0 > $fixed + $reach} continue
                    lappend spans [list $y0 $y1]
                } else {
                    if {$y1 < $fixed - $reach || $y0 > $fixed + $reach} continue
                    lappend spans [list $x0 $x1]
                }
            }
        }
    }
    return $spans
}

# Spreads the ports evenly over one stretch of an edge. A vertical edge (x
# fixed) takes horizontal layers, a horizontal edge (y fixed) vertical ones.
# Inward is +1 where the block lies above or right of the edge. Each pin takes
# the nearest track that no supply strap crowds and no other pin holds.
proc place_stretch {interface names edge fixed inward from to layers} {
    global pin_order
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set count [llength $names]
    set pitch [expr {($to - $from) / $count}]
    set length 0.24
    set clearance 0.1
    # A pin's own wire runs in along its track, so the track stays clear of
    # supply metal for a micron inside the edge.
    set reach 1.0
    foreach layer $layers {
        set tracks($layer) [track_pattern $layer]
        set spans($layer) [supply_spans $layer $edge $fixed $reach]
        set taken($layer) {}
    }
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set thick [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
        set goal [expr {$from + ($index + 0.5) * $pitch}]
        lassign $tracks($layer) origin step
        set nearest [expr {round(($goal - $origin) / $step)}]
        set along ""
        for {set shift 0} {$shift < 200} {incr shift} {
            set line [expr {$origin + ($nearest + ($shift % 2 ? ($shift + 1) / 2 : -$shift / 2)) * $step}]
            if {$line < $from || $line > $to || $line in $taken($layer)} continue
            set crowded 0
            foreach span $spans($layer) {
                lassign $span low high
                if {$line + $thick / 2 + $clearance > $low && $line - $thick / 2 - $clearance < $high} {
                    set crowded 1
                    break
                }
            }
            if {!$crowded} {
                set along $line
                break
            }
        }
        if {$along eq ""} {
            error "pins: no free $layer track for $name near $goal"
        }
        lappend taken($layer) $along
        set across [expr {$fixed + $inward * $length / 2}]
        if {$edge eq "vertical"} {
            place_pin -pin_name $name -layer $layer -location [list $across $along] -pin_size [list $length $thick]
        } else {
            place_pin -pin_name $name -layer $layer -location [list $along $across] -pin_size [list $thick $length]
        }
        lappend pin_order [format "%-11s %-10s %4d  %-16s %-3s %9.3f" $interface $edge $index $name $layer $along]
        incr index
    }
    puts [format "pins: %d on %s %.3f from %.3f to %.3f, %.3f um apart" $count $edge $fixed $from $to $pitch]
}

set pin_order {}
set vertical_layers   {M4 M6}
set horizontal_layers {M5 M7}
set margin 2.0

# The layout tool's router counts the notch as an obstruction of wide metal
# and marks each pin that ends on a notch edge. The pins stay on the edge all
# the same, since the scheduler's wires meet them there by abutment.

# ------------------------------------------------------------------------------
# Ingress on the left edge between the byte buffer banks
# ------------------------------------------------------------------------------

set ingress [bits {in_valid in_ready in_start in_end in_bytes in_type in_data}]
lassign [box u_buffer_bank0] -> -> -> lower_top
lassign [box u_buffer_bank1] -> upper_bottom
place_stretch ingress $ingress vertical 0 1 [expr {$lower_top + $margin}] [expr {$upper_bottom - $margin}] $vertical_layers

# ------------------------------------------------------------------------------
# Write stream on the right edge of the lower leg
# ------------------------------------------------------------------------------

set write [bits {wr_valid wr_ready wr_addr wr_mask wr_data}]
place_stretch write $write vertical $width -1 $margin [expr {$notch_y - $margin}] $vertical_layers

# ------------------------------------------------------------------------------
# Completion on the horizontal edge of the notch
# ------------------------------------------------------------------------------

set completion [bits {done_valid done_ready done_status done_type done_seq done_length done_offset}]
place_stretch completion $completion horizontal $notch_y -1 [expr {$notch_x + $margin}] [expr {$width - $margin}] $horizontal_layers

# ------------------------------------------------------------------------------
# Register port on the vertical edge of the notch
# ------------------------------------------------------------------------------
# The stretch ends below the frame stack, which stands against this edge.

set register [bits {reg_clk reg_rst_n reg_req reg_write reg_ack reg_addr reg_wdata reg_rdata}]
lassign [box u_frame_ram] -> frame_bottom
place_stretch register $register vertical $notch_x -1 [expr {$notch_y + $margin}] [expr {$frame_bottom - $margin}] $vertical_layers

# ------------------------------------------------------------------------------
# Scan, test, clock and reset on the bottom edge
# ------------------------------------------------------------------------------
# Between byte buffer bank 0 and the first arena bank, with clk in the middle
# of the stretch so that the trunk starts central to both legs' port registers.

set chains [llength [bits scan_in]]
set test [concat [bits scan_in] [bits {scan_en rst_n clk test_mode}] [bits scan_out]]
lassign [box u_buffer_bank0] -> -> lower_right
lassign [box u_arena_bank0] arena_left
place_stretch test $test horizontal 0 1 [expr {$lower_right + $margin}] [expr {$arena_left - $margin}] $horizontal_layers

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$term getName] has no place"
    }
}

# ------------------------------------------------------------------------------
# Pin order for integration
# ------------------------------------------------------------------------------

set listing [open [file rootname $::env(FLOW_OUTPUT)].pins w]
puts $listing "# Generated by flow/pins.tcl (make floorplan) with the pins of $::env(FLOW_OUTPUT). Positions in um along the edge."
puts $listing [format "%-11s %-10s %4s  %-16s %-3s %9s" interface edge order port layer position]
puts $listing [join $pin_order "\n"]
close $listing
