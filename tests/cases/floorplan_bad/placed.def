# ------------------------------------------------------------------------------
# placed.def  Hand-made L floorplan that misses the targets
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 25000 ) ( 24000 25000 ) ( 24000 13750 ) ( 40000 13750 ) ( 40000 0 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 740 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_frame_ram.u_macro fakeram_32x46 + FIXED ( 2000 2000 ) FS ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 30000 5130 ) N ;
    - flop_d SDFHx1_ASAP7_75t_R + PLACED ( 5000 20250 ) N ;
    - filler_a BUFx2_ASAP7_75t_R + PLACED ( 8500 2700 ) N ;
    - inverter_a INVx1_ASAP7_75t_R + PLACED ( 9000 2700 ) N ;
END COMPONENTS
PINS 7 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 8000 ) N ;
    - wr_valid + NET wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 9000 ) N ;
    - done_valid + NET done_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 30000 13630 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 11000 120 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 5500 120 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 12000 120 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 13000 120 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 200 + SHAPE STRIPE ( 30000 0 ) ( 30000 25000 ) ;
END SPECIALNETS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_0_1 ( flop_a QN ) ( flop_c SI ) ( u_frame_ram.u_macro addr_in[0] ) + USE SIGNAL
      + ROUTED M2 ( 10100 1200 ) ( 10500 * ) VIA23
      NEW M3 ( 10500 1200 ) ( * 5200 ) VIA34
      NEW M7 ( 10500 5200 ) VIA78
      NEW M8 ( 10500 5200 ) ( 30100 * ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_c QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_d SI ) + USE SIGNAL ;
    - chain_1_1 ( flop_d QN ) ( filler_a A ) + USE SIGNAL ;
    - chain_1_2 ( filler_a Y ) ( inverter_a A ) + USE SIGNAL ;
    - chain_1_3 ( inverter_a Y ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
