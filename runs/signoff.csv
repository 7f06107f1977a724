name,figure,value
ntt_lane,bench_ks_latency_cycles,2
ntt_lane,bench_lone_latency_cycles,678
ntt_lane,bench_transform_cycles,768
ntt_lane,cell_area_um2,6192.84
ntt_lane,core_area_um2,18298
ntt_lane,die_area_um2,18892
ntt_lane,excepted_endpoints,0
ntt_lane,exceptions,1
ntt_lane,hold_slack_ns,0.009956
ntt_lane,period_ns,0.9375
ntt_lane,power_mw,63.8908
ntt_lane,setup_slack_ns,0.028544
ntt_lane,synth_cells,38390
ntt_lane,timed_endpoints,23296
ntt_lane,wire_length_um,222729
ntt_tile,bench_ks_latency_cycles,2
ntt_tile,bench_lone_latency_cycles,678
ntt_tile,bench_transform_cycles,768
ntt_tile,cell_area_um2,6435.28
ntt_tile,core_area_um2,209790
ntt_tile,die_area_um2,211872
ntt_tile,excepted_endpoints,192
ntt_tile,exceptions,11
ntt_tile,hold_slack_ns,0.006313
ntt_tile,max_delays_ns,10.9375
ntt_tile,period_ns,0.9375
ntt_tile,power_mw,552.293
ntt_tile,setup_slack_ns,0.120054
ntt_tile,synth_cells,21724
ntt_tile,timed_endpoints,39056
ntt_tile,wire_length_um,1.34741e+06
ntt_tile_eco,bench_ks_latency_cycles,2
ntt_tile_eco,bench_lone_latency_cycles,678
ntt_tile_eco,bench_transform_cycles,768
ntt_tile_eco,cell_area_um2,6552.75
ntt_tile_eco,core_area_um2,209938
ntt_tile_eco,die_area_um2,211961
ntt_tile_eco,excepted_endpoints,192
ntt_tile_eco,exceptions,11
ntt_tile_eco,hold_slack_ns,0.006394
ntt_tile_eco,max_delays_ns,10.9375
ntt_tile_eco,period_ns,0.9375
ntt_tile_eco,power_mw,555.593
ntt_tile_eco,setup_slack_ns,0.071288
ntt_tile_eco,synth_cells,21725
ntt_tile_eco,timed_endpoints,39056
ntt_tile_eco,wire_length_um,1.35501e+06
