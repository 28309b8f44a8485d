name,figure,value
rast_tile,bench_blocks_per_kcycle,1502
rast_tile,bench_lanes,32
rast_tile,bench_latency_cycles,38
rast_tile,bench_workload_from_ns,309
rast_tile,bench_workload_to_ns,3138
rast_tile,cell_area_um2,7696.49
rast_tile,core_area_um2,12347.5
rast_tile,die_area_um2,12842.4
rast_tile,excepted_endpoints,0
rast_tile,exceptions,2
rast_tile,hold_slack_ns,0.003076
rast_tile,period_ns,0.943
rast_tile,power_mw,9.87275
rast_tile,setup_slack_ns,0.033143
rast_tile,synth_cells,36629
rast_tile,timed_endpoints,43730
rast_tile,wire_length_um,252840
rhea_rast,bench_blocks_per_kcycle,1502
rhea_rast,bench_lanes,32
rhea_rast,bench_latency_cycles,38
rhea_rast,bench_workload_from_ns,309
rhea_rast,bench_workload_to_ns,3138
rhea_rast,block_rate_at_64_lanes,3004
rhea_rast,cell_area_um2,9722.69
rhea_rast,core_area_um2,154390
rhea_rast,die_area_um2,156211
rhea_rast,excepted_endpoints,768
rhea_rast,exceptions,8
rhea_rast,hold_slack_ns,0.007426
rhea_rast,max_delays_ns,5.943
rhea_rast,period_ns,0.943
rhea_rast,power_mw,136.982
rhea_rast,setup_slack_ns,0.016804
rhea_rast,synth_cells,48297
rhea_rast,timed_endpoints,50844
rhea_rast,wire_length_um,676798
