name,figure,value
hga_tile,bench_cycles,8295
hga_tile,bench_gather_latency_cycles,4
hga_tile,bench_lanes,16
hga_tile,bench_neighbors_per_cycle,0.4541
hga_tile,bench_skewed_neighbors_per_cycle,0.4171
hga_tile,cell_area_um2,10013.4
hga_tile,core_area_um2,39608.5
hga_tile,die_area_um2,41233.3
hga_tile,die_aspect_ratio,3.5
hga_tile,excepted_endpoints,8
hga_tile,exceptions,10
hga_tile,hold_slack_ns,0.008826
hga_tile,max_delays_ns,7.829
hga_tile,period_ns,0.943
hga_tile,power_mw,118.177
hga_tile,setup_slack_ns,0.02011
hga_tile,synth_cells,53225
hga_tile,throughput_at_32_lanes,0.9082
hga_tile,timed_endpoints,60354
hga_tile,wire_length_um,529108
