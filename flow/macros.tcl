# ------------------------------------------------------------------------------
# macros.tcl  SRAM placement along the data flow
# ------------------------------------------------------------------------------
# Every macro has its pins on its west edge (M4), so MY turns them east.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc figure {name} {
    [odb::dbDoubleProperty_find [ord::get_db_block] $name] getValue
}

set width   [figure width]
set height  [figure height]
set notch_x [figure notch_x]
set notch_y [figure notch_y]

proc macro {name} {
    set inst [[ord::get_db_block] findInst $name.u_macro]
    if {$inst eq "NULL"} {
        error "macros: no macro $name.u_macro in the netlist"
    }
    return $inst
}

proc size {name} {
    set master [[macro $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place {name x y orientation} {
    place_macro -macro_name [[macro $name] getName] -location [list $x $y] -orientation $orientation
    [macro $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Spacing
# ------------------------------------------------------------------------------
# Facing pin edges share a logic channel. Backs of macros stand one halo apart,
# so no row is left between them.

set halo          2.0
set pin_channel   14.0
set port_margin   10.0
set register_lane 12.0

# ------------------------------------------------------------------------------
# Byte buffer banks at the left corners
# ------------------------------------------------------------------------------
# Beats enter on the left edge between the banks, and the aligner sits just
# inside, east of both pin edges.

lassign [size u_buffer_bank0] buffer_width buffer_height
place u_buffer_bank0 0 0 MY
place u_buffer_bank1 0 [expr {$height - $buffer_height}] MY

# ------------------------------------------------------------------------------
# Type table and frame stack by the notch
# ------------------------------------------------------------------------------
# Both face west toward the lookup, in the upper right corner of the upper
# leg. The notch edge below them is left to the register port.

lassign [size u_type_table] table_width table_height
lassign [size u_frame_ram]  frame_width frame_height
set table_x [expr {$notch_x - $table_width}]
set table_y [expr {$height - $table_height}]
place u_type_table $table_x $table_y R0
place u_frame_ram  [expr {$notch_x - $frame_width}] [expr {$table_y - $halo - $frame_height}] R0

# ------------------------------------------------------------------------------
# Descriptor banks above the decoder
# ------------------------------------------------------------------------------
# One pair a lane along the top edge, way 0 turned east and way 1 west around
# the lane's channel. The pairs are centred between the byte buffer bank and
# the type table, over the corner of the L where the decoder is placed.

lassign [size u_descriptor_l0w0] bank_width bank_height
set pair_width  [expr {2 * $bank_width + $pin_channel}]
set bank_y      [expr {$height - $bank_height}]

# Three pairs do not fit one row of the upper leg.
if {$decode_lanes == 3} {
    source flow/macros_dser3.tcl
} else {
    set group_width [expr {2 * $pair_width + $halo}]
    set group_x     [expr {($buffer_width + $table_x - $group_width) / 2}]

    foreach lane {0 1} {
        set pair_x [expr {$group_x + $lane * ($pair_width + $halo)}]
        place u_descriptor_l${lane}w0 $pair_x $bank_y MY
        place u_descriptor_l${lane}w1 [expr {$pair_x + $bank_width + $pin_channel}] $bank_y R0
    }
}

# ------------------------------------------------------------------------------
# Arena banks along the bottom of the lower leg
# ------------------------------------------------------------------------------
# Lanes 0 to 7 from left to right in four facing pairs, ending a port margin
# short of the write stream pins on the right edge.

set arena_width [expr {4 * $pair_width + 3 * $halo}]
set arena_x     [expr {$width - $port_margin - $arena_width}]

# The test pins need a stretch of the bottom edge between the byte buffer bank
# and the arena.
set test_stretch 20.0
if {$arena_x < $buffer_width + $test_stretch} {
    error [format "macros: the arena needs %.1f um of the lower leg's %.1f um" \
        [expr {$arena_width + $port_margin + $buffer_width + $test_stretch}] $width]
}

foreach pair {0 1 2 3} {
    set pair_x [expr {$arena_x + $pair * ($pair_width + $halo)}]
    place u_arena_bank[expr {2 * $pair}]     $pair_x 0 MY
    place u_arena_bank[expr {2 * $pair + 1}] [expr {$pair_x + $bank_width + $pin_channel}] 0 R0
}

# ------------------------------------------------------------------------------
# Every macro placed
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "macros: [$inst getName] has no place"
    }
}

# ------------------------------------------------------------------------------
# Soft blockages over the channels between macro backs
# ------------------------------------------------------------------------------

proc box {inst} {
    set bbox [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { expr {double($value) / $dbu} }
}

foreach {left right} {
    u_descriptor_l0w1 u_descriptor_l1w0
    u_arena_bank1     u_arena_bank2
    u_arena_bank3     u_arena_bank4
    u_arena_bank5     u_arena_bank6
} {
    lassign [box [macro $left]]  -> bottom left_edge top
    lassign [box [macro $right]] right_edge
    create_blockage -region [list $left_edge $bottom $right_edge $top] -soft
}

lassign [box [macro u_frame_ram]] frame_left frame_bottom frame_right frame_top
lassign [box [macro u_type_table]] table_left table_bottom
create_blockage -region [list $table_left $frame_top $frame_right $table_bottom] -soft
