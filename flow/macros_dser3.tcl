# ------------------------------------------------------------------------------
# macros_dser3.tcl  Descriptor banks of the three-lane level
# ------------------------------------------------------------------------------
# Sourced by macros.tcl, whose sizes, spacing and type table place it uses.

# ------------------------------------------------------------------------------
# Lanes 0 and 1 along the top edge
# ------------------------------------------------------------------------------
# The pairs start one pin channel east of byte buffer bank 1, whose pins face
# east, and stand one halo apart.

set row_x [expr {$buffer_width + $pin_channel}]

foreach lane {0 1} {
    set pair_x [expr {$row_x + $lane * ($pair_width + $halo)}]
    place u_descriptor_l${lane}w0 $pair_x $bank_y MY
    place u_descriptor_l${lane}w1 [expr {$pair_x + $bank_width + $pin_channel}] $bank_y R0
}

set row_end [expr {$row_x + 2 * $pair_width + $halo}]
if {$row_end + $halo > $table_x} {
    error [format "macros: the descriptor row ends at x %.3f, past the type table at %.3f" $row_end $table_x]
}

# ------------------------------------------------------------------------------
# Lane 2 under lane 0
# ------------------------------------------------------------------------------
# Its pin channel continues the one above, and the decoder is placed east of
# it, under lane 1 and the type table.

set lower_y [expr {$bank_y - $halo - $bank_height}]
place [lane2_bank 0] $row_x $lower_y MY
place [lane2_bank 1] [expr {$row_x + $bank_width + $pin_channel}] $lower_y R0

# The halo between the stacked backs holds no rows worth placing in.
foreach way {0 1} {
    set left [expr {$row_x + $way * ($bank_width + $pin_channel)}]
    create_blockage -region [list $left [expr {$lower_y + $bank_height}] [expr {$left + $bank_width}] $bank_y] -soft
}

puts [format "macros: descriptor row x %.3f to %.3f, lane 2 at y %.3f to %.3f" \
    $row_x $row_end $lower_y [expr {$lower_y + $bank_height}]]
