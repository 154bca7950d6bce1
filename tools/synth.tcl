# ------------------------------------------------------------------------------
# synth.tcl  Synthesis of the block with gatesyn
# ------------------------------------------------------------------------------
# Run from the repository root: gatesyn tools/synth.tcl TOP SDC OUT_DIR THREADS SOURCES..

lassign $argv top sdc out_dir threads
set sources [lrange $argv 4 end]

source flow/kit.tcl
file mkdir $out_dir
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library sets the units (ps, fF). The macros' views are in ns and
# come last.
read_liberty [kit_libraries SS $mapping_flavors]
read_liberty $macro_libs
read_lef -tech $tech_lef
read_lef -library [concat $cell_lefs $macro_lefs]

set_dont_use [concat $flop_dont_use $crowd_dont_use]
set_tie_cells -high $tie_high -low $tie_low

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay, so
# the sign-off check against the RTL can pair every register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# RTL_DEFINES holds NAME=VALUE words, such as the lane count of a level.
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend defines -define $define
    }
}
# SYNTH_GROUP_UNITS=1 keeps each module as a group of cells, optimised across
# the borders as in the flat build, so that the area can be read by unit. That
# netlist is for measurement only; the layout reads the flat one.
if {[info exists ::env(SYNTH_GROUP_UNITS)] && $::env(SYNTH_GROUP_UNITS)} {
    set_keep_hierarchy -all -across
}
read_rtl -top $top {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates that the RTL instantiates stay, also those held open in some mode.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ------------------------------------------------------------------------------
# Synthesis and results
# ------------------------------------------------------------------------------

# Effort high builds at medium as well and keeps the better netlist; on this
# block it gave 2 to 3% less cell area than medium for some 35 s.
synthesize -effort high -stages $out_dir/stages

report_results                 > $out_dir/results.txt
report_cell_usage              > $out_dir/cell_usage.txt
report_design_area             > $out_dir/area.txt
report_checks -path_count 20   > $out_dir/paths.txt
report_memories                > $out_dir/memories.txt

write_netlist $out_dir/$top.v
