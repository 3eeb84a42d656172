name,figure,value
meagre_wot,bench_flush_latency_cycles,7
meagre_wot,bench_park0_headers_per_cycle,2
meagre_wot,bench_park0_occupancy_max,0
meagre_wot,bench_park0_writes_per_cycle,1.999
meagre_wot,bench_park25_headers_per_cycle,1.967
meagre_wot,bench_park25_occupancy_max,50
meagre_wot,bench_park25_writes_per_cycle,1.967
meagre_wot,bench_park50_headers_per_cycle,1.966
meagre_wot,bench_park50_occupancy_max,89
meagre_wot,bench_park50_writes_per_cycle,1.966
meagre_wot,bench_workload_end_ns,7667.5
meagre_wot,bench_workload_start_ns,2963.5
meagre_wot,bench_write_gbps,108.8
meagre_wot,cell_area_um2,18405.9
meagre_wot,core_area_um2,52389
meagre_wot,die_area_um2,54440.2
meagre_wot,excepted_endpoints,34808
meagre_wot,exceptions,24
meagre_wot,hold_slack_ns,0.005227
meagre_wot,max_delays_ns,11.176
meagre_wot,period_ns,1.176
meagre_wot,power_mw,120.88
meagre_wot,setup_slack_ns,0.021746
meagre_wot,synth_cells,130072
meagre_wot,timed_endpoints,72472
meagre_wot,wire_length_um,945505
meagre_wot_a1,bench_flush_latency_cycles,7
meagre_wot_a1,bench_park0_headers_per_cycle,2
meagre_wot_a1,bench_park0_occupancy_max,0
meagre_wot_a1,bench_park0_writes_per_cycle,1.999
meagre_wot_a1,bench_park25_headers_per_cycle,1.967
meagre_wot_a1,bench_park25_occupancy_max,50
meagre_wot_a1,bench_park25_writes_per_cycle,1.967
meagre_wot_a1,bench_park50_headers_per_cycle,1.966
meagre_wot_a1,bench_park50_occupancy_max,89
meagre_wot_a1,bench_park50_writes_per_cycle,1.966
meagre_wot_a1,bench_workload_end_ns,7667.5
meagre_wot_a1,bench_workload_start_ns,2963.5
meagre_wot_a1,bench_write_gbps,108.8
meagre_wot_a1,cell_area_um2,18405.9
meagre_wot_a1,core_area_um2,52389
meagre_wot_a1,die_area_um2,54440.2
meagre_wot_a1,excepted_endpoints,34810
meagre_wot_a1,exceptions,24
meagre_wot_a1,hold_slack_ns,0.004976
meagre_wot_a1,max_delays_ns,11.176
meagre_wot_a1,period_ns,1.176
meagre_wot_a1,power_mw,120.882
meagre_wot_a1,setup_slack_ns,0.021356
meagre_wot_a1,synth_cells,128992
meagre_wot_a1,timed_endpoints,72474
meagre_wot_a1,wire_length_um,946649
