# ------------------------------------------------------------------------------
# cells.def  Placed cells with 40% of the logic in SLVT
# ------------------------------------------------------------------------------
# Four of ten logic cells are SLVT. Counted with the RVT fill and tap cells the
# share would be 4 of 14, under the limit, so the fill must stay out.
VERSION 5.8 ;
DESIGN dser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 15 ;
    - u_frame_ram.u_macro fakeram_32x46 + FIXED ( 2000 2000 ) N ;
    - fast_a NAND2xp33_ASAP7_75t_SL + PLACED ( 10000 1080 ) N ;
    - fast_b INVx2_ASAP7_75t_SL + PLACED ( 10216 1080 ) N ;
    - fast_c BUFx4_ASAP7_75t_SL + PLACED ( 10432 1080 ) N ;
    - fast_d SDFHx1_ASAP7_75t_SL + PLACED ( 10648 1080 ) N ;
    - slow_a NAND2xp33_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - slow_b INVx2_ASAP7_75t_R + PLACED ( 12216 1080 ) N ;
    - slow_c SDFHx1_ASAP7_75t_R + PLACED ( 12432 1080 ) N ;
    - slow_d SDFHx1_ASAP7_75t_R + PLACED ( 13500 1080 ) N ;
    - low_a NOR2xp33_ASAP7_75t_L + PLACED ( 14000 1080 ) N ;
    - low_b AND2x2_ASAP7_75t_L + PLACED ( 14216 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + PLACED ( 15054 1080 ) N ;
    - FILLER_0_3 FILLERxp5_ASAP7_75t_R + PLACED ( 15108 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
