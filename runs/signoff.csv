name,figure,value
dser,bench_decode_lanes,2
dser,bench_len_overhead_cycles,3
dser,bench_mbist_cycles,2563
dser,bench_message_gap_cycles,9.415
dser,bench_scalar_fields_per_cycle,2
dser,bench_string_bytes_per_cycle,32
dser,cell_area_um2,10404
dser,core_area_um2,47477.6
dser,die_area_um2,47477.6
dser,excepted_endpoints,3482
dser,exceptions,16
dser,field_rate_per_lane,1
dser,hold_slack_ns,0.007803
dser,max_delays_ns,1.176
dser,multicycles,3
dser,period_ns,1.176
dser,power_mw,101.684
dser,setup_slack_ns,0.043994
dser,synth_cells,63361
dser,timed_endpoints,78476
dser,wire_length_um,739439
