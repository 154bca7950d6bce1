# ------------------------------------------------------------------------------
# setup.tcl  Libraries, corners and parasitics of every stage
# ------------------------------------------------------------------------------

source flow/kit.tcl
set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------
# DSER_GRADE names the grade as in the constraints, 850mhz when it is unset.

if {[info exists ::env(DSER_GRADE)]} {
    set grade $::env(DSER_GRADE)
} else {
    set grade 850mhz
}
source flow/grade_$grade.tcl

# ------------------------------------------------------------------------------
# Decode lanes
# ------------------------------------------------------------------------------
# DSER_LANES names the level's lane count, 2 when it is unset. The three-lane
# level has settings of its own.

set decode_lanes 2
if {[info exists ::env(DSER_LANES)]} {
    set decode_lanes $::env(DSER_LANES)
}
if {$decode_lanes == 3} {
    source flow/level_dser3.tcl
} elseif {$decode_lanes != 2} {
    error "setup: no layout settings for $decode_lanes decode lanes"
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Setup is closed at SS and hold at FF. The macros' typical views serve both.

define_corners ss ff

foreach library [concat [kit_libraries SS $repair_flavors] $macro_libs] {
    read_liberty -corner ss $library
}
foreach library [concat [kit_libraries FF $repair_flavors] $macro_libs] {
    read_liberty -corner ff $library
}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
# A stage that starts from a saved database has them already.

proc read_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

proc set_parasitics {} {
    source $::platform_dir/setRC.tcl

    # The clock tree runs on M5 and above, whose resistance is well under the
    # platform's mean of 51 ohm/mm.
    set_wire_rc -clock -layer M5
}

# ------------------------------------------------------------------------------
# Cells kept out of every step
# ------------------------------------------------------------------------------

proc set_flow_dont_use {} {
    set_dont_use [concat $::flop_dont_use $::crowd_dont_use]
}
