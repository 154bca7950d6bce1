# ------------------------------------------------------------------------------
# picture.tcl  PNG of a stage's layout from its DEF
# ------------------------------------------------------------------------------
# Run by openroad, which draws what the layout tool cannot:
#   openroad -exit flow/picture.tcl with PICTURE_DEF and PICTURE_PNG set

source flow/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid, the signal wires and the fillers would hide the cells, so the
# picture shows cells, macros and the clock wires.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE_PNG)
