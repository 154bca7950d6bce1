# ------------------------------------------------------------------------------
# run.tcl  Runs one stage of the layout flow
# ------------------------------------------------------------------------------
# FLOW_STAGE names the stage file, FLOW_INPUT the netlist or database it starts
# from, FLOW_OUTPUT the database that it writes, with a DEF and a netlist
# beside it.

source flow/setup.tcl

set flow_stage  $::env(FLOW_STAGE)
set flow_input  $::env(FLOW_INPUT)

if {[file extension $flow_input] eq ".v"} {
    read_views
    read_verilog $flow_input
    link_design dser
} else {
    read_db $flow_input
}

# Behind a built tree the port budgets follow its mean arrival, which the
# constraints measure when clock_tree_built is set.
set tree_built [llength [get_cells -quiet clkbuf*]]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
set_parasitics
set_flow_dont_use

source flow/$flow_stage.tcl

# Stage scripts share this interpreter, so the names come from the environment.
# A stage that wrote its database itself, ahead of extraction, is left as it is.
if {![info exists ::stage_written]} {
    write_db $::env(FLOW_OUTPUT)
    write_def [file rootname $::env(FLOW_OUTPUT)].def
    write_verilog [file rootname $::env(FLOW_OUTPUT)].v
}
