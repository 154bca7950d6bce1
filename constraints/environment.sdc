# ------------------------------------------------------------------------------
# environment.sdc  Drive, load and derates of every mode
# ------------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their arcs carry twice the
# derate of the kit's cells at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x64 */fakeram_32x46}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x64 */fakeram_32x46}]
