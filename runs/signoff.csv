name,figure,value
meagre_wot,bench_flush_latency_cycles,7
meagre_wot,bench_park0_writes_per_cycle,2
meagre_wot,bench_park25_writes_per_cycle,1.992
meagre_wot,bench_park50_writes_per_cycle,1.984
meagre_wot,bench_workload_end_ns,7926.2
meagre_wot,bench_workload_start_ns,3222.2
meagre_wot,bench_write_gbps,108.8
meagre_wot,cell_area_um2,17574.8
meagre_wot,core_area_um2,48065.4
meagre_wot,die_area_um2,50030.8
meagre_wot,excepted_endpoints,34738
meagre_wot,exceptions,24
meagre_wot,hold_slack_ns,0.000735
meagre_wot,max_delays_ns,11.176
meagre_wot,period_ns,1.176
meagre_wot,power_mw,120.34
meagre_wot,setup_slack_ns,0.018001
meagre_wot,synth_cells,128641
meagre_wot,timed_endpoints,72316
meagre_wot,wire_length_um,884438
