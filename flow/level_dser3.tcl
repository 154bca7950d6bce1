# ------------------------------------------------------------------------------
# level_dser3.tcl  Layout settings of the three-lane level
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Cell and macro areas (um2) of the netlist from which the outline is set: the
# synthesis at the 5.0 RTL freeze (70,503 cells). A later netlist is placed in
# the same outline.
set level_frozen_areas {10398.6 13372.8}

# ------------------------------------------------------------------------------
# Lane 2's descriptor banks
# ------------------------------------------------------------------------------
# The RTL may build them inside a generate block, so the name that a stage
# uses for a bank (the macro's and its clock gate's prefix) is found in the
# netlist.

proc lane2_bank {way} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match "*u_descriptor_l2w$way.u_macro" $name]} {
            lappend found [string range $name 0 end-[string length .u_macro]]
        }
    }
    if {[llength $found] != 1} {
        error "level: [llength $found] macros of lane 2, way $way, in the netlist"
    }
    return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Least placed setup slack (ps) of a flop that becomes a chain's head or tail,
# which the stitch pulls beside its pin

set chain_end_slack 100.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# The frame stack and the type table stand higher than in the two-lane
# outline. At the two-lane offset only a VDD strap of M8 crossed the frame
# stack, whose VSS then rose through one M5 strap, as in the two-lane block
# before its offset was set (6.2% drop). This offset crosses both macros with
# a strap of each net.

set level_m8_offset 5.376
