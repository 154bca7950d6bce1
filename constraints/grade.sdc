# ------------------------------------------------------------------------------
# grade.sdc  Selects the speed grade's period and budgets
# ------------------------------------------------------------------------------

# DSER_GRADE names the grade (850mhz or 1ghz). Without it the constraints are
# those of the 850 MHz grade, so a session of the released grade needs no
# setting.
if {[info exists ::env(DSER_GRADE)]} {
    set grade $::env(DSER_GRADE)
} else {
    set grade 850mhz
}
source constraints/grade_$grade.sdc
