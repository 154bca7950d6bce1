# ------------------------------------------------------------------------------
# scan_hook.tcl  Runs a scan script of the flow where one is present
# ------------------------------------------------------------------------------
# FLOW_SCAN names the script (scan_swap or scan_stitch). Without it the
# database passes through unchanged.

set scan_script flow/$::env(FLOW_SCAN).tcl
if {[file exists $scan_script]} {
    source $scan_script
} else {
    puts "scan: $scan_script not present, database passed through"
}
