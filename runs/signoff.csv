name,figure,value
hga_tile,bench_cycles,8351
hga_tile,bench_gather_latency_cycles,4
hga_tile,bench_lanes,16
hga_tile,bench_neighbors_per_cycle,0.4541
hga_tile,bench_skewed_neighbors_per_cycle,0.4171
hga_tile,cell_area_um2,10365.4
hga_tile,core_area_um2,39608.5
hga_tile,die_area_um2,41233.3
hga_tile,die_aspect_ratio,3.5
hga_tile,excepted_endpoints,8
hga_tile,exceptions,10
hga_tile,hold_slack_ns,0.004189
hga_tile,max_delays_ns,7.499
hga_tile,period_ns,0.833
hga_tile,placed_function_cells,61373
hga_tile,power_mw,126.009
hga_tile,power_without_srams_mw,31.9141
hga_tile,setup_slack_ns,0.029739
hga_tile,synth_cells,55282
hga_tile,throughput_at_32_lanes,0.9082
hga_tile,timed_endpoints,60610
hga_tile,wire_length_um,524414
hga_tile32,bench_cycles,4641
hga_tile32,bench_gather_latency_cycles,4
hga_tile32,bench_lanes,32
hga_tile32,bench_neighbors_per_cycle,0.8522
hga_tile32,bench_skewed_neighbors_per_cycle,0.6876
hga_tile32,cell_area_um2,12888.3
hga_tile32,core_area_um2,42473.3
hga_tile32,die_area_um2,44155.2
hga_tile32,die_aspect_ratio,3.5
hga_tile32,excepted_endpoints,8
hga_tile32,exceptions,10
hga_tile32,hold_slack_ns,0.01034
hga_tile32,max_delays_ns,7.829
hga_tile32,period_ns,0.943
hga_tile32,placed_function_cells,79805
hga_tile32,power_mw,129.179
hga_tile32,power_without_srams_mw,38.7374
hga_tile32,setup_slack_ns,0.024878
hga_tile32,synth_cells,71548
hga_tile32,timed_endpoints,68214
hga_tile32,wire_length_um,631841
hga_tile_eco,bench_cycles,8351
hga_tile_eco,bench_gather_latency_cycles,4
hga_tile_eco,bench_lanes,16
hga_tile_eco,bench_neighbors_per_cycle,0.4541
hga_tile_eco,bench_skewed_neighbors_per_cycle,0.4171
hga_tile_eco,cell_area_um2,10167.8
hga_tile_eco,core_area_um2,39608.5
hga_tile_eco,die_area_um2,41233.3
hga_tile_eco,die_aspect_ratio,3.5
hga_tile_eco,excepted_endpoints,8
hga_tile_eco,exceptions,10
hga_tile_eco,hold_slack_ns,0.010627
hga_tile_eco,max_delays_ns,7.829
hga_tile_eco,period_ns,0.943
hga_tile_eco,power_mw,117.892
hga_tile_eco,setup_slack_ns,0.033626
hga_tile_eco,synth_cells,53149
hga_tile_eco,throughput_at_32_lanes,0.9082
hga_tile_eco,timed_endpoints,60610
hga_tile_eco,wire_length_um,521488
