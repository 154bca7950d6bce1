run,stage,netlist_cells,registers,cell_area_um2,macro_area_um2,wns_func_ps,wns_mbist_ps,tns_func_ps,hold_ff_ps,overflow,drc,note
01_first_synthesis,synthesis,62670,11623,8343.2,11968.3,-91,,,,,,synthesis estimate; reg_clk -1465 on reg_rst_n to reg_ack
02_reset_bound,placement,62781,11622,8348.9,11968.3,6.6,6.6,0.0,-11.2,0.0995,,before: -1411.9 on reg_rst_n to reg_ack; ideal clocks
03_notch_pins,route,59595,11622,7992.9,11968.3,29.8,29.8,0.0,-11.2,0.0998,0,placed figures; 324 router markers at the notch with pins on the edge; sign-off routing check passed
04_merged_modes,placement,59172,11391,7955.5,11968.3,24.0,24.0,0.0,-11.2,0.0985,,before: mbist -208.3 (TNS -27768.5) with the layout closing func alone
05_pin_channels,placement,59172,11391,7955.5,11968.3,47.1,47.1,0.0,-11.2,,,pin channels 14 um and pins on the notch edges; floorplan check misses only macro facing (13 of 16)
06_latest_rtl,placement,59551,11407,7972.2,11968.3,30.7,30.7,0.0,-11.1,,,worst u_arena.message_release[0] to u_arena.release_ptr[11]; floorplan check misses macro facing (12 of 16)
