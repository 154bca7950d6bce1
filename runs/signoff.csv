name,figure,value
dser,bench_decode_lanes,2
dser,bench_len_overhead_cycles,3
dser,bench_mbist_cycles,2563
dser,bench_message_gap_cycles,9.415
dser,bench_scalar_fields_per_cycle,2
dser,bench_string_bytes_per_cycle,32
dser,cell_area_um2,10064.7
dser,core_area_um2,46294.4
dser,die_area_um2,46294.4
dser,excepted_endpoints,3522
dser,exceptions,16
dser,field_rate_per_lane,1
dser,hold_slack_ns,0.012629
dser,max_delays_ns,1.176
dser,multicycles,3
dser,period_ns,1.176
dser,power_mw,61.0501
dser,setup_slack_ns,0.074317
dser,synth_cells,55161
dser,timed_endpoints,77636
dser,wire_length_um,745954
dser3,bench_decode_lanes,3
dser3,bench_len_overhead_cycles,3
dser3,bench_mbist_cycles,2563
dser3,bench_message_gap_cycles,9.169
dser3,bench_scalar_fields_per_cycle,2.909
dser3,bench_string_bytes_per_cycle,32
dser3,cell_area_um2,12609.1
dser3,core_area_um2,54570.7
dser3,die_area_um2,54570.7
dser3,excepted_endpoints,3822
dser3,exceptions,16
dser3,field_rate_per_lane,0.969667
dser3,hold_slack_ns,0.009496
dser3,max_delays_ns,1.176
dser3,multicycles,3
dser3,period_ns,1.176
dser3,power_mw,68.3724
dser3,setup_slack_ns,0.081777
dser3,synth_cells,71020
dser3,timed_endpoints,91994
dser3,wire_length_um,928568
dser3_eco,bench_decode_lanes,3
dser3_eco,bench_len_overhead_cycles,3
dser3_eco,bench_mbist_cycles,2563
dser3_eco,bench_message_gap_cycles,9.169
dser3_eco,bench_scalar_fields_per_cycle,2.909
dser3_eco,bench_string_bytes_per_cycle,32
dser3_eco,cell_area_um2,13283
dser3_eco,core_area_um2,56178
dser3_eco,die_area_um2,56178
dser3_eco,excepted_endpoints,3816
dser3_eco,exceptions,16
dser3_eco,field_rate_per_lane,0.969667
dser3_eco,hold_slack_ns,0.006778
dser3_eco,max_delays_ns,1.176
dser3_eco,multicycles,3
dser3_eco,period_ns,1.176
dser3_eco,power_mw,77.3895
dser3_eco,setup_slack_ns,0.072418
dser3_eco,synth_cells,79834
dser3_eco,timed_endpoints,92837
dser3_eco,wire_length_um,954276
dser_1ghz,bench_decode_lanes,2
dser_1ghz,bench_len_overhead_cycles,3
dser_1ghz,bench_mbist_cycles,2563
dser_1ghz,bench_message_gap_cycles,9.415
dser_1ghz,bench_scalar_fields_per_cycle,2
dser_1ghz,bench_string_bytes_per_cycle,32
dser_1ghz,cell_area_um2,10159.3
dser_1ghz,core_area_um2,46294.4
dser_1ghz,die_area_um2,46294.4
dser_1ghz,excepted_endpoints,3522
dser_1ghz,exceptions,16
dser_1ghz,field_rate_per_lane,1
dser_1ghz,hold_slack_ns,0.011672
dser_1ghz,max_delays_ns,1
dser_1ghz,multicycles,3
dser_1ghz,period_ns,1
dser_1ghz,power_mw,62.998
dser_1ghz,setup_slack_ns,0.027078
dser_1ghz,synth_cells,56287
dser_1ghz,timed_endpoints,77636
dser_1ghz,wire_length_um,735971
dser_1ghz_eco,bench_decode_lanes,2
dser_1ghz_eco,bench_len_overhead_cycles,3
dser_1ghz_eco,bench_mbist_cycles,2563
dser_1ghz_eco,bench_message_gap_cycles,9.415
dser_1ghz_eco,bench_scalar_fields_per_cycle,2
dser_1ghz_eco,bench_string_bytes_per_cycle,32
dser_1ghz_eco,cell_area_um2,10593.9
dser_1ghz_eco,core_area_um2,47477.6
dser_1ghz_eco,die_area_um2,47477.6
dser_1ghz_eco,excepted_endpoints,3516
dser_1ghz_eco,exceptions,16
dser_1ghz_eco,field_rate_per_lane,1
dser_1ghz_eco,hold_slack_ns,0.011287
dser_1ghz_eco,max_delays_ns,1
dser_1ghz_eco,multicycles,3
dser_1ghz_eco,period_ns,1
dser_1ghz_eco,power_mw,71.6904
dser_1ghz_eco,setup_slack_ns,0.036896
dser_1ghz_eco,synth_cells,62968
dser_1ghz_eco,timed_endpoints,78530
dser_1ghz_eco,wire_length_um,757148
dser_eco,bench_decode_lanes,2
dser_eco,bench_len_overhead_cycles,3
dser_eco,bench_mbist_cycles,2563
dser_eco,bench_message_gap_cycles,9.415
dser_eco,bench_scalar_fields_per_cycle,2
dser_eco,bench_string_bytes_per_cycle,32
dser_eco,cell_area_um2,10502.4
dser_eco,core_area_um2,47477.6
dser_eco,die_area_um2,47477.6
dser_eco,excepted_endpoints,3516
dser_eco,exceptions,16
dser_eco,field_rate_per_lane,1
dser_eco,hold_slack_ns,0.010632
dser_eco,max_delays_ns,1.176
dser_eco,multicycles,3
dser_eco,period_ns,1.176
dser_eco,power_mw,68.2509
dser_eco,setup_slack_ns,0.051556
dser_eco,synth_cells,63757
dser_eco,timed_endpoints,78530
dser_eco,wire_length_um,760173
