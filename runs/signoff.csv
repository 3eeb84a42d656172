name,figure,value
meagre_wot,bench_flush_latency_cycles,7
meagre_wot,bench_workload_end_ns,7441.7
meagre_wot,bench_workload_start_ns,2737.7
meagre_wot,bench_write_gbps,108.8
meagre_wot,cell_area_um2,18788.5
meagre_wot,core_area_um2,53016.2
meagre_wot,die_area_um2,55079.6
meagre_wot,excepted_endpoints,35120
meagre_wot,exceptions,24
meagre_wot,hold_slack_ns,0.00509
meagre_wot,max_delays_ns,11.176
meagre_wot,period_ns,1.176
meagre_wot,power_mw,121.7
meagre_wot,setup_slack_ns,0.020761
meagre_wot,synth_cells,132659
meagre_wot,timed_endpoints,73092
meagre_wot,wire_length_um,1.0102e+06
meagre_wot_a1,bench_flush_latency_cycles,7
meagre_wot_a1,bench_workload_end_ns,7441.7
meagre_wot_a1,bench_workload_start_ns,2737.7
meagre_wot_a1,bench_write_gbps,108.8
meagre_wot_a1,cell_area_um2,18788.5
meagre_wot_a1,core_area_um2,53016.2
meagre_wot_a1,die_area_um2,55079.6
meagre_wot_a1,excepted_endpoints,35122
meagre_wot_a1,exceptions,24
meagre_wot_a1,hold_slack_ns,0.005087
meagre_wot_a1,max_delays_ns,11.176
meagre_wot_a1,period_ns,1.176
meagre_wot_a1,power_mw,121.702
meagre_wot_a1,setup_slack_ns,0.02074
meagre_wot_a1,synth_cells,132717
meagre_wot_a1,timed_endpoints,73094
meagre_wot_a1,wire_length_um,1.01096e+06
