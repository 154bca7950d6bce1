# ------------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block
# ------------------------------------------------------------------------------

source flow/kit.tcl
set_thread_count $::env(FLOW_THREADS)

set views  $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set write  $::env(VIEWS_WRITE)

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------
# Each session loads the libraries of its own corner alone. With both loaded,
# the fast model would take clock-to-output times of the slow corner.

define_corners $corner
foreach library [concat [kit_libraries [string toupper $corner] $repair_flavors] $macro_libs] {
    read_liberty -corner $corner $library
}

# The wires are extracted ahead of the constraints, so that the port budgets
# count from the routed clock arrival.
read_db $::env(VIEWS_DB)
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------
# The port budgets are written against the register clock pin that the mode's
# constraints chose as the mean arrival, so the file sources nothing.

if {$write eq "sdc"} {
    write_sdc -digits 3 $views/dser_$::env(VIEWS_MODE).sdc
}

# ------------------------------------------------------------------------------
# Timing model, and the physical views with the slow one
# ------------------------------------------------------------------------------

# The model comes first, so that make finds the other views newer than it.
if {$write eq "model"} {
    write_timing_model -scene $corner -library_name dser_$corner $views/dser_$corner.lib
    if {$corner eq "ss"} {
        write_verilog $views/dser.v
        write_abstract_lef -bloat_occupied_layers $views/dser_abstract.lef
        write_spef $views/dser.spef
    }
}
