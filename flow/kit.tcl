# ------------------------------------------------------------------------------
# kit.tcl  ASAP7 libraries, views and macros of the block
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ------------------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------------------

proc kit_libraries {corner flavors} {
    set files {}
    foreach flavor $flavors {
        lappend files $::lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    }
    return $files
}

# Synthesis maps to LVT and RVT. SLVT is left to timing repair, which keeps it
# under 35% of the cells.
set mapping_flavors {LVT RVT}
set repair_flavors  {LVT RVT SLVT}

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------
# One typical view each, used at every corner.

set macro_names {fakeram7_64x256 fakeram7_128x64 fakeram_256x64 fakeram_32x46}
set macro_libs  [lmap name $macro_names { string cat $lib_dir/$name.lib }]
set macro_lefs  [lmap name $macro_names { string cat $lef_dir/$name.lef }]

# ------------------------------------------------------------------------------
# Cells kept out of the netlist
# ------------------------------------------------------------------------------

# Flops without a scan twin (DFFHQx4, DFFLQx4) would stop the scan swap, and
# scan flops come only from that swap. The thin xp cells crowd the pins.
set flop_dont_use  {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}
set crowd_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Fillers of every threshold, since each needs its own implant
set filler_cells {}
foreach suffix {R L SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${name}_ASAP7_75t_$suffix
    }
}

set tap_cell    TAPCELL_ASAP7_75t_R
set tie_high    {TIEHIx1_ASAP7_75t_R H}
set tie_low     {TIELOx1_ASAP7_75t_R L}
set site_name   asap7sc7p5t
