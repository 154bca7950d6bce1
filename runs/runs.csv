run,stage,netlist_cells,registers,cell_area_um2,macro_area_um2,wns_func_ps,wns_mbist_ps,tns_func_ps,hold_ff_ps,overflow,drc,note
01_first_synthesis,synthesis,62670,11623,8343.2,11968.3,-91,,,,,,synthesis estimate; reg_clk -1465 on reg_rst_n to reg_ack
02_reset_bound,placement,62781,11622,8348.9,11968.3,6.6,6.6,0.0,-11.2,0.0995,,before: -1411.9 on reg_rst_n to reg_ack; ideal clocks
03_notch_pins,route,59595,11622,7992.9,11968.3,29.8,29.8,0.0,-11.2,0.0998,0,placed figures; 324 router markers at the notch with pins on the edge; sign-off routing check passed
04_merged_modes,placement,59172,11391,7955.5,11968.3,24.0,24.0,0.0,-11.2,0.0985,,before: mbist -208.3 (TNS -27768.5) with the layout closing func alone
05_pin_channels,placement,59172,11391,7955.5,11968.3,47.1,47.1,0.0,-11.2,,,pin channels 14 um and pins on the notch edges; floorplan check misses only macro facing (13 of 16)
06_latest_rtl,placement,59551,11407,7972.2,11968.3,30.7,30.7,0.0,-11.1,,,worst u_arena.message_release[0] to u_arena.release_ptr[11]; floorplan check misses macro facing (12 of 16)
07_macro_channels,placement,59575,11409,7955.0,11968.3,-8.0,-8.0,-8.0,-11.2,0.0948,,pair regions; macros facing logic 16 of 16; worst rst_n to wr_valid
08_clock_tree,cts,59575,11409,7955.0,11968.3,34.0,34.0,0.0,10.0,,,SRAM clocks on own leaf buffers; port registers within 8 ps of the mean; shift hold -152.0 to +10.0 with 402 buffers
09_route_eco,final,59575,11409,7955.0,11968.3,64.2,64.2,0.0,9.7,0,324,layout tool's extraction; 324 router markers all at the notch pins; 67284 cells with 3.9% SLVT
10_signoff,signoff,59575,11409,7955.0,11968.3,67.4,67.4,0.0,6.7,0,0,SIGNOFF FAIL: ir 4.66% at the frame stack; scan enable slew 0.340 ns; 64 ports without a buffer; field rate 0.9995; no record row
11_grid_port_eco,final,63030,12073,8442.1,11968.3,37.1,48.8,0.0,12.0,0,324,M7 straps 5.376 um apart; 242 port buffers and scan enable repair in the ECO; layout tool's extraction
12_signoff,signoff,63030,12073,8442.1,11968.3,49.6,58.9,0.0,10.8,0,0,SIGNOFF FAIL: ir 3.54% at the frame stack; gatesim test=errors stops in a case file; all else passed
13_gatesim,signoff,63030,12073,8442.1,11968.3,,,,,,,gatesim alone on the committed bench: 21 of 21 items; every run passes on both netlists from random and all-ones starts
20_gate_mbist,gate simulation,63030,12073,8442.1,11968.3,,,,,,,memory test on the routed netlist of run 12: 17 of 17 runs with one fail bit per faulted macro; 2563 cycles on every level
21_views,views,63030,12073,8442.1,11968.3,38.6,48.8,0.0,,,,views of the run 11 layout; SDC views read back at SS with the layout tool's extraction; Liberty readback 10 of 10 arcs at SS and FF
14_grid_ports,final,63041,12073,,11968.3,30.9,,0.0,12.2,,324,small-macro grid; VDD drop at the frame stack 24.8 to 6.3 mV by sign-off's scripts on the run 12 placement; 718 port buffers before global placement; ECO adds 36 hold buffers; layout tool's extraction
15_closing_attempts,signoff,63025,12073,,11968.3,40.2,,0.0,12.0,0,0,SIGNOFF FAIL: ir VSS 6.16% at the frame stack (no VSS M8 strap across it); electrical: 3 input ports without a buffer; first attempt stopped on the bench binding into the design
16_closing_views,views,,,,11968.3,,,,,,,views of the closing layout; abstract check and Liberty readback 10 of 10 arcs at SS and FF
17_closing,signoff,63025,12073,10553.8,11968.3,19.6,19.6,0.0,13.1,0,0,SIGNOFF PASS and 7 of 7 own checks from a clean checkout of 2eb8156; VDD 0.62% VSS 1.24%
18_release,signoff,63025,12073,10553.8,11968.3,19.6,19.6,0.0,13.1,0,0,release bars on 2eb8156: SIGNOFF PASS 29 passed; tagged v1.0
22_shift_hold,final,63025,12073,10486.8,11968.3,23.2,23.2,0.0,12.1,0,324,shift timed beside the merged modes on global routes; shift ECO 6 hold buffers (1096 in run 17); layout tool's extraction; sign-off slack check passed at +22.7 setup and +11.4 hold
23_release_1_1,signoff,63361,12073,10404.0,11968.3,44.0,44.0,0.0,7.8,0,0,SIGNOFF PASS and 7 of 7 own checks from a clean checkout of 56cac79; release bars SIGNOFF PASS 29 passed; shift ECO 20 hold buffers; select timed in mbist
24_released_1ghz,final,63025,12073,10553.8,11968.3,-158.1,,-106596.5,13.9,,,released 850 MHz layout timed at 1 GHz: 2569 endpoints of 184 registers fail; 750 to 950 ps of logic; first 1 GHz placement of 63463 cells meets at +18.5
25_first_1ghz,final,63463,12073,10521.9,11968.3,11.8,11.8,0.0,10.6,0,324,1 GHz grade with the 850 MHz settings; sign-off slack electrical clocks PASS; floorplan check 34 of 35 (u_descriptor_l0w1 logic east); SLVT 2.8%
26_macro_buffers,final,63463,12073,10486.9,11968.3,31.5,31.5,0.0,8.8,0,324,own buffers on the table write data of each macro; floorplan check 35 of 35; sign-off slack PASS; electrical FAIL: 11 scan enable pins 0.363 ns (at most 0.32); SLVT 5.2%; clocks not run
27_test_slew,final,63463,12073,10495.5,11968.3,19.6,19.6,0.0,12.1,0,324,placement repair slew margin 20% in the 1 GHz grade: scan enable leaf still 0.364 ns on extracted wires (217 ps estimated); layout tool's figures; taken back
28_test_trees,final,63463,12073,10487.3,11968.3,31.5,31.5,0.0,8.7,0,324,test trees repaired on extracted wires in the final stage: scan enable leaf 363 to 62 ps; sign-off slack and electrical PASS; floorplan check 35 of 35; SLVT 5.3%; clocks unfinished
29_signoff_1ghz,signoff,63447,12073,10511,11968.3,34.1,34.1,0.0,7.6,0,0,SIGNOFF FAIL dser_1ghz: only the locked bench's reset_reg race (bench gatesim mutants open; coverage not listed); 6 of 7 own checks; SLVT 4.9%
30_release_2_0,signoff,63361,12073,10404.0,11968.3,44.0,44.0,0.0,7.8,0,0,release 2.0 850 MHz grade on a clean checkout of 45cfb5e: SIGNOFF PASS and 7 of 7 own checks; release bars SIGNOFF PASS 29 passed; final DEF that of release 1.1
31_release_2_0_1ghz,signoff,63447,12073,10510.9,11968.3,34.1,34.1,0.0,7.6,0,0,release 2.0 1 GHz grade on a clean checkout of 45cfb5e: SIGNOFF OPEN 24 passed (bench coverage mutants gatesim open on the locked bench race); 6 of 7 own checks; release bars SIGNOFF FAIL 25 passed; SLVT 4.9%
32_release_2_1,signoff,63361,12073,10404.0,11968.3,44.0,44.0,0.0,7.8,0,0,release 2.1 850 MHz grade on a clean checkout of 7133607 with the mended bench: SIGNOFF PASS 29 passed and 7 of 7 own checks; release bars SIGNOFF PASS 30 passed; planted reset checker fault caught; final DEF that of release 1.1
33_release_2_1_1ghz,signoff,63447,12073,10510.9,11968.3,34.1,34.1,0.0,7.6,0,0,release 2.1 1 GHz grade on a clean checkout of 7133607 with the mended bench: SIGNOFF PASS 29 passed and 7 of 7 own checks; release bars SIGNOFF PASS 30 passed; coverage 99.9 and 99.7 %; mutants 28 of 30 and 19 of 20; planted reset checker fault caught; final DEF that of run 31
34_macro_gates,route,63430,12073,10495.3,11968.3,30.5,30.5,0.0,12.2,0,0,1 GHz trial layout with a clock gate on each macro (layout tool figures); sign-off --only groups passed every check: setup +40.7 ps hold +9.1 ps power 71.7 mW; 850 MHz layout +14.8 ps setup and 68.4 mW with electrical not run
35_release_3_0_b2da6b4,signoff,63575,12073,,11968.3,14.8,14.8,0.0,10.4,0,0,first release 3.0 candidate b2da6b4 850 MHz grade: SIGNOFF FAIL 28 passed; failed electrical on 10 scan enable pins at 360 ps slew; 7 of 7 own checks; release bars stopped
36_release_3_0_1ghz,signoff,63414,12073,10495.3,11968.3,40.7,40.7,0.0,9.1,0,0,release 3.0 1 GHz grade on a clean checkout of e1c9f13: SIGNOFF PASS 29 passed and 7 of 7 own checks; release bars SIGNOFF PASS 30 passed; power 71.7 mW (goal at most 83.0); coverage 99.9 and 99.7 %; mutants 28 of 30 and 19 of 20
37_release_3_0,signoff,63575,12073,10374.9,11968.3,13.0,13.0,0.0,10.4,0,0,release 3.0 850 MHz grade on a clean checkout of e1c9f13: SIGNOFF PASS 29 passed and 7 of 7 own checks; release bars SIGNOFF PASS 30 passed; power 68.4 mW (goal at most 76.0); coverage 99.9 and 99.7 %; mutants 28 of 30 and 19 of 20
38_skid_enables,final,62780,12073,10360.6,11968.3,61.0,61.0,0.0,4.5,0,324,850 MHz grade with the drain skid data loaded on emit while wr_valid is high so wr_ready reaches only the output register; sign-off slack and power PASS: setup +61.0 ps (was +13.0) hold +4.5 ps power 68.22 mW; wr_ready path +98.0 ps; bench coverage 99.9 and 99.7 % mutants 28 of 30 and 19 of 20; full sign-off not run
38_skid_enables_1ghz,final,63666,12073,10444.8,11968.3,30.1,30.1,0.0,5.8,0,324,1 GHz grade of the same RTL; clock tree stage feeds a macro gate with no leaf within 80 um from its nearest leaf (byte buffer bank 1 at 80.6 um); sign-off slack PASS: setup +30.1 ps (was +40.7) on the ring offset add hold +5.8 ps; bench coverage and mutants as at 850 MHz; power and full sign-off not run
39_chain_order,route,63591,12073,10374.1,11968.3,45.1,45.1,0.0,11.7,,,850 MHz layout with the scan chains ordered by clock gate: 24 links between two gates (was 1122); routed shift repair 3 hold buffers (was 21) none between gates; sign-off --only slack and electrical passed; shift setup +1427.2 ps
39_chain_order_1ghz,route,63430,12073,10392.6,11968.3,32.0,32.0,0.0,11.6,,,1 GHz layout with the scan chains ordered by clock gate: 24 links between two gates (was 1100); routed shift repair 5 hold buffers (was 4) none between gates; sign-off --only slack and electrical passed; shift setup +1461.1 ps
40_spares,final,62780,12073,10287.8,11968.3,33.3,33.3,0.0,7.5,0,324,850 MHz layout with the skid change the chain order and 74 spare clusters (1184 cells 158.6 um2 start utilization 53.55%); sign-off --only slack electrical clocks: setup +33.3 ps (dest_size to emit_offset) hold +7.5 ps; routed shift repair 1 hold buffer; largest distance to a spare 16.5 um
40_spares_1ghz,final,63666,12073,10452.8,11968.3,20.9,20.9,0.0,11.9,0,324,1 GHz layout of the same; setup +20.9 ps (wr_ready into the output register) hold +11.9 ps; routed shift repair 8 hold buffers; start utilization 53.81%; largest distance to a spare 16.6 um
41_release_3_1_first_1ghz,final,63666,12073,,11968.3,27.1,27.1,0.0,10.9,0,324,first release run of e4d6c31 (1 GHz): make signoff SIGNOFF FAIL dser_1ghz 28 passed failed crossings (synchronizer first stage before the lockup latch) 8 of 8 own checks; queue stopped; after the stitch fix the new 1 GHz layout passes crossings slack electrical clocks structure with setup +27.1 ps hold +10.9 ps
42_release_3_1_1ghz,final,63650,12073,10623.8,11968.3,27.1,27.1,0.0,10.9,0,324,release 3.1 1875822 1 GHz: make signoff SIGNOFF PASS dser_1ghz 29 passed 8 of 8 own checks; release bars SIGNOFF PASS 30 passed; power 72.32 mW drop 0.50/0.60%; routed shift hold buffers 4; 74 spare clusters largest distance 16.5 um
43_release_3_1,final,62764,12073,10446.4,11968.3,33.3,33.3,0.0,7.5,0,324,release 3.1 1875822 850 MHz: make signoff SIGNOFF PASS dser 29 passed 8 of 8 own checks; release bars SIGNOFF PASS 30 passed; power 68.20 mW drop 0.45/0.60%; routed shift hold buffers 1; 74 spare clusters largest distance 16.5 um
44_eco_trial,eco,62764,12073,10446.4,11968.3,33.3,33.3,0.0,7.5,0,324,trial metal-only round on release 3.1 (850 MHz): spare_29_inv_0 and _1 in series on _020392_; frozen base_layers pins pin_order outline 0 changes; cells added removed resized moved 0; nets rerouted 4; make eco-signoff --record SIGNOFF PASS dser_eco 30 passed
44_eco_trial_1ghz,eco,63650,12073,10623.8,11968.3,27.1,27.1,0.0,10.9,0,324,trial metal-only round on release 3.1 (1 GHz): spare_38_inv_0 and _1 on _016603_; 0 cells added removed resized moved; nets rerouted 4; first run without --record SIGNOFF FAIL on record only; with --record SIGNOFF PASS dser_1ghz_eco 30 passed
45_enum_kind_patch,eco,63508,12091,,11968.3,12.0,12.0,0.0,,0,,gate patch of release 3.2 (CTRL[2] enum_kind) on the 3.1 layout (850 MHz): 22 spares; round setup through the lane 1 check -26.5 then -3.3 +10.5 +12.0 ps; equiv first failed on 66 push-select registers then PASS; partial sign-off setup +28.2 ps hold +7.5 ps; frozen 0 cells changed 56 nets rerouted
45_enum_kind_patch_1ghz,eco,62963,12091,10623.8,11968.3,11.1,11.1,0.0,10.9,0,,gate patch of release 3.2 on the 3.1 layout (1 GHz): 21 spares; lane 0 check attempts -19.8 -21.1 -28.6 ps then +0.9 ps with the presence update fanout split (round timing); equiv first failed on 227 registers (lane 1 kind error OA211) then PASS; partial sign-off 21 passed setup +11.1 ps hold +10.9 ps power 72.32 mW
46_release_3_2_trial,eco,63492,12091,10446.4,11968.3,29.9,29.9,0.0,7.5,0,324,make signoff chain on 16a2f3e (850 MHz): SIGNOFF PASS dser_eco 30 passed 12 of 12 own checks; 0 cells changed; 60 nets rerouted; 22 spares in use; reach beyond 20 um listed (nand2 29.5 um); power 68.20 mW
46_release_3_2_trial_1ghz,eco,62963,12091,10623.8,11968.3,11.1,11.1,0.0,10.9,0,324,make signoff chain on 16a2f3e (1 GHz): SIGNOFF PASS dser_1ghz_eco 30 passed 12 of 12 own checks; 0 cells changed; 58 nets rerouted; 21 spares in use; reach beyond 20 um listed (nand2 27.8 um); power 72.32 mW
47_release_3_2,eco,63492,12091,10446.4,11968.3,29.9,29.9,0.0,7.5,0,324,release 3.2 f5ce9b5 850 MHz: make signoff SIGNOFF PASS dser_eco 30 passed 12 of 12 own checks; release bars SIGNOFF PASS 31 passed; 0 cells changed 60 nets rerouted; 22 spares; masks M2-M7 V1-V6 changed base unchanged; power 68.20 mW drop 0.45/0.60%
48_release_3_2_1ghz,eco,62963,12091,10623.8,11968.3,11.1,11.1,0.0,10.9,0,324,release 3.2 f5ce9b5 1 GHz: make signoff SIGNOFF PASS dser_1ghz_eco 30 passed 12 of 12 own checks; release bars SIGNOFF PASS 31 passed; 0 cells changed 58 nets rerouted; 21 spares; masks M2-M7 V1-V6 changed base unchanged; power 72.32 mW drop 0.50/0.60%
49_spare_loss_1ghz_e4d6c31,final,63666,12073,,11968.3,33.9,,0.0,6.7,0,,1 GHz layout of run 40 (e4d6c31) rebuilt from its stage 7 database without spares: sign-off --only slack clocks setup +33.9 ps (read_message into byte buffer bank 1) against +20.9 with spares; layout tool final +28.3 against +14.3; 60 endpoints under 50 ps against 171
49_spare_loss_1ghz_f5ce9b5,final,63650,12073,,11968.3,11.9,,0.0,11.6,0,,release 3.1 1 GHz layout (f5ce9b5) rebuilt from its stage 7 database without spares: sign-off setup +11.9 ps on wr_ready into u_drain.wr_mask[26] against +27.1 with spares; placement seeds 1 to 4 in the layout tool +20.0 +10.9 +16.6 +27.1 ps with spares and +15.0 +11.1 +20.4 +17.4 without
49_route_margin_1ghz,final,62979,12074,10617.7,11968.3,28.8,,0.0,12.1,0,,release 4.0 RTL at 1 GHz with the setup repair on global routes aimed 20 ps past the target (layout tool): seeds 1 2 3 +28.8 +35.7 +35.4 ps against +31.2 +13.8 +15.6 without; cell area +0.1 to +0.4%
60_first_synthesis_dser3,synthesis,79852,14384,11085.9,13372.8,-301,,,,,,three-lane level (DSER_DECODE_LANES=3) at 7218473: plan 72000 cells (limit 144000); two-lane netlist of the same RTL 63773 cells 12074 registers; synthesis estimate before repair
61_floorplan_dser3,placement,79852,14384,11085.9,13372.8,-46.7,-46.7,-55.0,0.0,0,,three-lane outline 299.808 x 187.380 from 53%; start utilization 53.50%; register paths -8.4 (u_arena.aw_ready); rst_n to wr_valid -46.7; floorplan check 36 of 36; spares 90 clusters 19.0 um; descriptor channels 1.0 1.0 0.0 um from the decoder; aligner zone 45.7% full
62_floorplan_review_dser3,cts,79852,14384,11085.9,13372.8,31.6,31.6,0.0,10.0,0,,three-lane floorplan after its review: M8 straps offset 5.376 um across the frame stack and type table; trial 12 um band between lanes 0 and 2 taken back (lane 1 read data -18.4 ps; placed registers -18.4 against -3.5); placed registers -3.5 ports -46.1; after the tree +31.6 setup +10.0 hold; port registers 6.8 ps off the mean
63_first_layout_dser3,signoff,79834,14384,13294.8,13372.8,31.6,31.6,0.0,5.9,0,0,first full three-lane layout: SIGNOFF PASS dser3 28 passed (record written by the second run; lock not applicable in the worktree); field rate 0.96967 a lane; power 77.38 mW; drop 1.51/1.59% at the frame stack; own checks floorplan 36 of 36 SLVT 1.8% spares 17.0 um port registers 20.9 ps scan shift 32 chains memory test 18 macros on the routed netlist; bound checks not run (two-lane assertions)
52_layouts_4_0,final,63773,12074,,11968.3,51.6,51.6,0.0,10.6,0,,two-lane 850 MHz layout of the release 4.0 RTL (7655d16) with the routed repair aimed 30 ps past the target and the global route repair 20 ps: sign-off --only slack clocks setup +51.6 ps hold +10.6 ps; first layout +32.4 ps on wr_ready into u_drain.wr_data[146]
52_layouts_4_0_1ghz,final,62984,12074,,11968.3,36.9,36.9,0.0,11.3,0,,two-lane 1 GHz layout of the release 4.0 RTL (7655d16) with the routed repair aimed 30 ps past the target: sign-off --only slack clocks setup +36.9 ps hold +11.3 ps; first layout +17.6 ps behind three hold buffers (113 ps) on the wr_ready trunk
50_layouts_4_0,final,63492,12074,10492.2,11968.3,73.9,73.9,0.0,5.2,0,0,release 4.0 850 MHz layout from the RTL with enum_kind (clean checkout of f278a34): make signoff SIGNOFF PASS dser 29 passed 9 of 9 own checks; power 68.22 mW drop 0.48/0.60%; 72490 placed cells SLVT 3.0%; start utilization 53.70%; 74 spare clusters largest distance 16.5 um; final DEF 4c67634b
50_layouts_4_0_1ghz,final,62963,12074,10617.7,11968.3,40.1,40.1,0.0,11.5,0,0,release 4.0 1 GHz layout with the 20 ps route margin (clean checkout of f278a34): make signoff SIGNOFF PASS dser_1ghz 29 passed 9 of 9 own checks; setup on wr_ready into u_drain.wr_data[170]; power 71.95 mW drop 0.46/0.60%; 73381 placed cells SLVT 10.2%; start utilization 53.72%; spares largest distance 16.8 um; final DEF f582e4a9
51_eco_trial_4_0,eco,63492,12074,10492.2,11968.3,73.9,73.9,0.0,5.2,0,0,trial metal-only round on the 4.0 850 MHz layout (base 4c67634b; d38dda2): spare_25_inv_0 and _1 in series on _017013_; make eco-signoff SIGNOFF PASS dser_eco 30 passed 12 of 12 own checks; frozen 0 changes; 0 cells added removed resized moved; 4 nets rerouted
51_eco_trial_4_0_1ghz,eco,62963,12074,10617.7,11968.3,40.1,40.1,0.0,11.5,0,0,trial metal-only round on the 4.0 1 GHz layout (base f582e4a9; d38dda2): spare_48_inv_0 and _1 on _035243_; make eco-signoff SIGNOFF PASS dser_1ghz_eco 30 passed 12 of 12 own checks; 0 cells changed; 7 nets rerouted
53_prerelease_4_0_dser3,signoff,79834,14384,13283,13372.8,72.4,72.4,0.0,6.8,0,0,make signoff LEVEL=dser3 on a clean checkout of e7c0fd4 (not a release run): SIGNOFF PASS dser3 28 passed 9 of 9 own checks; power 77.39 mW drop 1.51/1.59%; rate 0.970 a lane
53_prerelease_4_0_1ghz,signoff,62968,12074,10593.9,11968.3,36.9,36.9,0.0,11.3,0,0,make signoff LEVEL=dser_1ghz on a clean checkout of e7c0fd4 (not a release run): SIGNOFF PASS dser_1ghz 28 passed 9 of 9 own checks; power 71.69 mW drop 0.64/0.60%; final DEF digest as recorded in eco/
53_prerelease_4_0,signoff,63757,12074,10502,11968.3,51.6,51.6,0.0,10.6,0,0,make signoff LEVEL=dser on a clean checkout of e7c0fd4 (not a release run): SIGNOFF PASS dser 28 passed 9 of 9 own checks; power 68.25 mW drop 0.41/0.60%; final DEF digest as recorded in eco/
54_release_4_0,signoff,63757,12074,10502.4,11968.3,51.6,51.6,0.0,10.6,0,0,release 4.0 run on a clean checkout of 9fd019b: make signoff LEVEL=dser --record SIGNOFF PASS dser 29 passed 9 of 9 own checks; release bars SIGNOFF PASS dser 30 passed; power 68.25 mW drop 0.41/0.60%; final DEF 093dc41b as recorded in eco/
55_release_4_0_1ghz,signoff,62968,12074,10593.9,11968.3,36.9,36.9,0.0,11.3,0,0,release 4.0 run on the same checkout of 9fd019b: make signoff LEVEL=dser_1ghz --record SIGNOFF PASS dser_1ghz 29 passed 9 of 9 own checks; release bars SIGNOFF PASS dser_1ghz 30 passed; power 71.69 mW drop 0.64/0.60%; final DEF e8868e4b as recorded in eco/
56_release_4_0_dser3,signoff,79834,14384,13283,13372.8,72.4,72.4,0.0,6.8,0,0,release 4.0 run on the same checkout of 9fd019b: make signoff LEVEL=dser3 --record SIGNOFF PASS dser3 29 passed 9 of 9 own checks; release bars SIGNOFF PASS dser3 30 passed with control mutants 18 of 20 (108 survives without the extra benches); power 77.39 mW drop 1.51/1.59%; rate 0.970 a lane; final DEF 98efea84 as in run 53
57_views_eco_4_0,eco,63757,12074,10502.4,11968.3,51.6,51.6,0.0,10.6,0,0,second clean checkout of 9fd019b: views of the three levels (abstract check and readback pass) and the 850 MHz trial round (spare_34_inv_0 and _1 on _036757_): make eco-signoff SIGNOFF PASS dser_eco 30 passed 12 of 12 own checks; 4 nets rerouted; masks M2 M3 V1 V2 changed and base layers unchanged
64_trial_dser3,eco,79834,14384,13283,13372.8,63.2,63.2,0.0,12.1,0,0,trial metal-only round on the 4.0 dser3 layout (base 98efea84; ce9d001): spare_48_inv_0 and _1 on _046504_; make eco-signoff 30 passed but record failed (no dser3_eco row yet) 12 of 12 own checks; 0 cells changed; 4 nets rerouted; spare inverter reach 27.6 um; window power 92.1/100.2/109.6 mW (37a20cb)
65_release_4_1,signoff,63757,12074,10502.4,11968.3,51.6,51.6,0.0,10.6,0,0,release 4.1 run on a clean checkout of 37a20cb: make signoff LEVEL=dser --record SIGNOFF PASS dser 29 passed 9 of 9 own checks; release bars SIGNOFF PASS dser 30 passed; trial round make eco-signoff SIGNOFF PASS dser_eco 30 passed 12 of 12 own checks; patched views abstract check and readback pass; final DEF 093dc41b as in release 4.0
66_release_4_1_1ghz,signoff,62968,12074,10593.9,11968.3,36.9,36.9,0.0,11.3,0,0,release 4.1 run on the same checkout of 37a20cb: make signoff LEVEL=dser_1ghz --record SIGNOFF PASS dser_1ghz 29 passed 9 of 9 own checks; release bars SIGNOFF PASS dser_1ghz 30 passed; trial round under the lock SIGNOFF PASS dser_1ghz_eco 30 passed 12 of 12 own checks 4 nets rerouted; final DEF e8868e4b as in release 4.0
67_release_4_1_dser3,signoff,79834,14384,13283,13372.8,72.4,72.4,0.0,6.8,0,0,release 4.1 run on the same checkout of 37a20cb: make signoff LEVEL=dser3 --record SIGNOFF PASS dser3 29 passed 9 of 9 own checks; release bars SIGNOFF PASS dser3 30 passed (control mutants 18 of 20); trial round SIGNOFF PASS dser3_eco 30 passed 12 of 12 own checks 4 nets rerouted; masks M2 M3 V1 V2; spare inverter reach 27.6 um after the round; final DEF 98efea84 as in release 4.0
68_area_classes,synth,63773,12074,8769.3,11968.3,,,,,,,area of the 4.0 netlists by class and unit (make area-classes at 516e96f): dser 8769.3 / dser_1ghz 8743.5 / dser3 11085.9 um2; hold multiplexers 784.4 / 747.1 / 1056.1; reset gates 52.2 / 46.2 / 63.7; inferred gating bound -539.3 / -842.8; deepest bank queue 3 and 4 with the drain running
69_area_rtl,synth,55429,11894,8139.6,11968.3,,,,,,,area classes of release 5.0 in the RTL (resets 6fe1d31 / clock gates ba1a7b2 / synthesis effort 8c2f9af / register port copies b458d11): dser 8139.6 / dser_1ghz 8357.9 / dser3 10398.6 um2 at the freeze against 7892 / 7892 / 9977; 92 and 112 clock gates; lockstep with 4.0 passes at both lane counts; output slice measured and not taken
70_layouts_5_0,signoff,55413,11894,9994.5,11968.3,61.4,61.4,0.0,9.8,0,0,first 5.0 layouts on the new outlines (make signoff without --record; dser and dser3 at 0ef5a80 and dser_1ghz at 8c0e77a): every check of the command passes but record at each level (its figures are those of 4.1) and 9 of 9 own checks; setup +61.4 / +54.7 / +71.3 ps; hold +9.8 / +11.7 / +11.6 ps; workload power 62.20 / 64.63 / 69.90 mW; window 87.0 / 94.1 / 102.9 mW
71_trial_rounds_5_0,eco,55413,11894,9994.5,11968.3,61.4,61.4,0.0,9.8,0,0,trial metal-only rounds on the 5.0 layouts (make eco-signoff without --record; 0daad0e and 8ab4fb8): every check but record at each level and 12 of 12 own checks; 0 cells changed; nets rerouted 4 / 4 / 5; masks M2-M4 and V1-V3; spare inverter reach after the round 23.4 / 16.3 / 26.0 um
72_register_access_repairs,rtl,,,,,,,,,,,register access repairs on the RTL (5b2b85a and 693e919): arena_empty resets to 1; crossing with a delivery phase and a record of a served undelivered request; DEST_SIZE alone leaves the ring unset; select exception sinks by wrapper (e7228f8); access bench core_reset_wait / reg_reset_hold / size_alone fail on 1bfa6c8 (22 of 44 / 80 of 114 / beat to 0x0040BB80) and double_reset on 5b2b85a (71 of 2136); all pass on 693e919
73_layouts_repairs_first,signoff,55297,11901,9934.2,11968.3,50.8,50.8,0.0,6.1,0,0,first layouts of the repaired RTL (eb1da8c; dser and dser3): crossings failed on the delivery flop at both levels; dser 8 of 9 own checks (lane 0 way 1 facing its write data buffers); dser3 setup +40.2 ps hold +11.8 ps
74_layouts_repairs_second,signoff,55161,11902,10055.1,11968.3,42.3,42.3,0.0,12.3,0,0,second layouts (c292ee0; dser and dser3): dser SIGNOFF PASS and 9 of 9; dser3 SIGNOFF PASS and 8 of 9 own checks (port register clocks 36.0 ps on in_ready); 1 GHz stopped in layout
75_layouts_repairs,signoff,55161,11902,10064.7,11968.3,74.3,74.3,0.0,12.6,0,0,signed-off layouts of the repaired RTL (f1237af; make signoff --record): SIGNOFF PASS and 9 of 9 own checks at dser / dser_1ghz / dser3; setup +74.3 / +27.1 / +84.4 ps; hold +12.6 / +11.7 / +12.2 ps; power 61.05 / 63.00 / 68.49 mW; controller gate enable at one cycle +614.6 / +221.8 / +688.2 ps
76_layouts_repairs_final,signoff,55161,11902,10064.7,11968.3,74.3,74.3,0.0,12.6,0,0,layouts with the lane 2 gate enables in the select exception (e8530c8; make signoff --record): SIGNOFF PASS and 9 of 9 own checks at dser / dser_1ghz / dser3; the two-lane layouts repeat run 75 exactly (809e9ba6 / fd6275f1); dser3 setup +81.8 ps hold +9.5 ps power 68.37 mW; controller gate enable at one cycle +614.6 / +221.8 / +460.5 ps
