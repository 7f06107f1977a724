name,figure,value
ntt_lane,bench_ks_latency_cycles,2
ntt_lane,bench_lone_latency_cycles,678
ntt_lane,bench_transform_cycles,768
ntt_lane,cell_area_um2,6179.97
ntt_lane,core_area_um2,18298
ntt_lane,die_area_um2,18892
ntt_lane,excepted_endpoints,0
ntt_lane,exceptions,1
ntt_lane,hold_slack_ns,0.005551
ntt_lane,period_ns,0.9375
ntt_lane,power_mw,64.181
ntt_lane,setup_slack_ns,0.038576
ntt_lane,synth_cells,38390
ntt_lane,timed_endpoints,23296
ntt_lane,wire_length_um,224138
