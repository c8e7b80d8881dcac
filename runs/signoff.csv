name,figure,value
hga_tile,bench_cycles,8351
hga_tile,bench_gather_latency_cycles,4
hga_tile,bench_lanes,16
hga_tile,bench_neighbors_per_cycle,0.4541
hga_tile,bench_skewed_neighbors_per_cycle,0.4171
hga_tile,cell_area_um2,10455.6
hga_tile,core_area_um2,39608.5
hga_tile,die_area_um2,41233.3
hga_tile,die_aspect_ratio,3.5
hga_tile,excepted_endpoints,8
hga_tile,exceptions,10
hga_tile,hold_slack_ns,0.009015
hga_tile,max_delays_ns,7.499
hga_tile,period_ns,0.833
hga_tile,placed_function_cells,62577
hga_tile,power_mw,126.428
hga_tile,power_without_srams_mw,32.3133
hga_tile,setup_slack_ns,0.02339
hga_tile,synth_cells,55673
hga_tile,throughput_at_32_lanes,0.9082
hga_tile,timed_endpoints,60610
hga_tile,wire_length_um,529278
hga_tile32,bench_cycles,4641
hga_tile32,bench_gather_latency_cycles,4
hga_tile32,bench_lanes,32
hga_tile32,bench_neighbors_per_cycle,0.8522
hga_tile32,bench_skewed_neighbors_per_cycle,0.6876
hga_tile32,cell_area_um2,12736.6
hga_tile32,core_area_um2,42473.3
hga_tile32,die_area_um2,44155.2
hga_tile32,die_aspect_ratio,3.5
hga_tile32,excepted_endpoints,8
hga_tile32,exceptions,10
hga_tile32,hold_slack_ns,0.010735
hga_tile32,max_delays_ns,7.829
hga_tile32,period_ns,0.943
hga_tile32,placed_function_cells,78282
hga_tile32,power_mw,128.465
hga_tile32,power_without_srams_mw,38.0031
hga_tile32,setup_slack_ns,0.028363
hga_tile32,synth_cells,71178
hga_tile32,timed_endpoints,68202
hga_tile32,wire_length_um,623777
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
