# ------------------------------------------------------------------------------
# kit_lefs.tcl  Prints the LEF files of the block for other tools
# ------------------------------------------------------------------------------

source flow/kit.tcl
puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs] " "]
