# ------------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block
# ------------------------------------------------------------------------------
# VIEWS_CORNER names the one corner whose timing view this run writes; a run
# with several corners would give the fast view slow clock outputs. The
# netlist, abstract, constraints and parasitics come with the SS run.

source flow/setup.tcl

set views  $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The chip level drives the ports itself, and a driving cell of the slow
# library would enter every arc of the fast view too.
set_drive 0 [all_inputs]
set_parasitics

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

if {$corner eq "ss"} {
    write_verilog $views/dser.v
    write_abstract_lef -bloat_occupied_layers $views/dser.lef
    write_sdc $views/dser.sdc
    write_spef $views/dser.spef
}

write_timing_model -scene $corner $views/dser_$corner.lib
