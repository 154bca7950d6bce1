# ------------------------------------------------------------------------------
# layout_repair.tcl  Timing repair on extracted wires of a routed block
# ------------------------------------------------------------------------------
# The layout scripts call repair_on_extracted_wires. It runs the layout tool's
# own routed repair, which extracts, repairs, reroutes the touched nets and
# undoes a round that loses.

# repair_on_extracted_wires ROUNDS SETUP_MARGIN HOLD_MARGIN RULES ?design?
# With design 0 the repair leaves slew and capacitance alone.
#
# Hold repair buffers only the ends under HOLD_MARGIN. Left to its default,
# the tool also pads every end that meets the margin narrowly, for up to 0.6%
# of the area, and each padded end is a net to route again (1,096 buffers for
# 26 misses in scan shift). The margin already covers the difference to
# sign-off's extraction, so the padding is left out.
proc repair_on_extracted_wires {rounds setup_margin hold_margin rules {design 1}} {
    set options [list -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args {-hold_missed_only} \
        -extract_args [list -ext_model_file $rules] \
        -route_args {-bottom_routing_layer M2 -top_routing_layer M7}]
    if {!$design} {
        lappend options -skip_design
    }
    repair_routed_timing {*}$options
}
