# ------------------------------------------------------------------------------
# grid.tcl  Taps and power grid over the L
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Rows stop one halo short of every macro. The kit allows 30 um from a cell to
# a tap along each well, so taps stand 25 um apart.

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 2.0 -halo_width_y 2.0

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2 under every row, M5, M6 and M7 straps 5.376 um apart (a
# whole number of tracks on each layer), and an M8 and M9 mesh that carries the
# block's supply pins over the whole L. The M7 straps take a fifth of M7.
# Twice as far apart they left the frame stack, fed sideways over M6 from the
# nearest M7 strap, 4.6% below the supply in the drop analysis.

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.384 -pitch 5.376  -offset 1.344
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.384 -pitch 5.376  -offset 1.344
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.376  -offset 2.688
# The M8 offset puts a strap of each net across the frame stack and the type
# table, whose own straps end on M7. At the first offset the frame stack's VSS
# reached M8 only through one M5 strap drawn out below it (6.2% drop).
set m8_offset 10.304
if {$decode_lanes == 3} {
    set m8_offset $level_m8_offset
}
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.600 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 5.440

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays stand closer than the via spacing rule allows,
# and its M8 to M9 arrays break the GDS wire check, so both get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------
# The SRAMs bring their supply on M4 rails across the whole macro. M5 straps
# over each macro pick them up and hand them to the core's M6 straps. Its halo
# is half the rows' one, so the core straps reach the first rail beside it.

define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram_256x64} -halo {1.0 1.0 1.0 1.0} \
    -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.384 -pitch 2.688 -offset 1.344

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The frame stack and the type table each draw 4.4 mW through a few square
# microns, below an M9 strap of each net. Under the large macros' grid the
# frame stack hung on a few single-cut M4 to M5 and M5 to M6 vias and one M7
# strap a net, which gave 3.5% drop. These two macros get wide M5 at half the
# pitch and their own M6 and M7 straps, so that every via level has many cuts.
define_pdn_grid -name sram_small -macro -cells {fakeram7_128x64 fakeram_32x46} -halo {1.0 1.0 1.0 1.0} \
    -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram_small -layer M5 -width 0.312 -spacing 0.360 -pitch 1.344 -offset 0.336
add_pdn_stripe -grid sram_small -layer M6 -width 0.544 -spacing 0.384 -pitch 2.688 -offset 0.672
add_pdn_stripe -grid sram_small -layer M7 -width 0.544 -spacing 0.544 -pitch 2.688 -offset 0.672

add_pdn_connect -grid sram_small -layers {M4 M5}
add_pdn_connect -grid sram_small -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram_small -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram_small -layers {M7 M8}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
