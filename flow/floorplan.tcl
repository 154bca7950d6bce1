# ------------------------------------------------------------------------------
# floorplan.tcl  L-shaped die of the frozen outline
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Areas of the netlist
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The RPC scheduler owns the upper right corner of the bounding box, so the L
# keeps 1 - 0.40 x 0.45 of it. The box is 1.6 times as wide as it is high.

set utilization  0.53
set aspect       1.6
set notch_width  0.40
set notch_height 0.45

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# The outline is set at the 5.0 RTL freeze from that netlist's 8,139.6 um2 of
# cells (850 MHz) and 11,968.3 um2 of macros, and never grows: a later netlist
# and the 1 GHz grade's are placed in it.
set frozen_cell_area  8139.6
set frozen_macro_area 11968.3

# The three-lane level's outline comes from its own netlist.
if {$decode_lanes == 3} {
    lassign $level_frozen_areas frozen_cell_area frozen_macro_area
}
set l_area   [expr {($frozen_cell_area + $frozen_macro_area) / $utilization}]
set box_area [expr {$l_area / (1.0 - $notch_width * $notch_height)}]
set height   [snap [expr {sqrt($box_area / $aspect)}] [expr {2 * $row_height}]]
set width    [snap [expr {$aspect * $height}] $site_width]
set notch_x  [snap [expr {(1.0 - $notch_width) * $width}] $site_width]
set notch_y  [snap [expr {(1.0 - $notch_height) * $height}] [expr {2 * $row_height}]]

# The M5 straps of the grid come in VSS and VDD pairs 5.376 um apart, centred
# 1.344 and 1.848 um past each multiple. A vertical edge with a strap within a
# micron of it leaves its pins no free track, so the right edge and the
# notch's vertical edge move to the nearest site that lies between two pairs.
proc clear_of_straps {x step} {
    set pitch 5.376
    set middle [expr {1.596 + $pitch / 2}]
    for {set i 0} {$i < 100} {incr i} {
        foreach candidate [list [expr {$x + $i * $step}] [expr {$x - $i * $step}]] {
            set offset [expr {fmod($candidate - $middle, $pitch)}]
            if {$offset < 0} {
                set offset [expr {$offset + $pitch}]
            }
            if {$offset > $pitch / 2} {
                set offset [expr {$offset - $pitch}]
            }
            if {abs($offset) <= 1.2} {
                return [snap $candidate $step]
            }
        }
    }
    error "floorplan: no site near $x lies between two strap pairs"
}
set width   [clear_of_straps $width $site_width]
set notch_x [clear_of_straps $notch_x $site_width]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline from %.1f and %.1f um2" \
    $cell_area $macro_area $frozen_cell_area $frozen_macro_area]
puts [format "floorplan: box %.3f x %.3f um, notch from x %.3f y %.3f, L %.1f um2" \
    $width $height $notch_x $notch_y [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]]

# ------------------------------------------------------------------------------
# Die and rows
# ------------------------------------------------------------------------------
# The core is the die itself, so that the macros sit flush with its edges and
# no short row is left beside them without a tap. Under the notch it stops one
# row lower: a rail on the notch edge itself gets no via from the straps.

set outline [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set core_y  [expr {$notch_y - $row_height}]
set core    [list 0 0  $width 0  $width $core_y  $notch_x $core_y  $notch_x $height  0 $height]
initialize_floorplan -die_area $outline -core_area $core -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Figures for later stages
# ------------------------------------------------------------------------------

foreach name {width height notch_x notch_y cell_area macro_area} {
    odb::dbDoubleProperty_create $block $name [set $name]
}
