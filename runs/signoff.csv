name,figure,value
knapweed_ha,bench_cycles_per_line,2
knapweed_ha,bench_cycles_per_request_peak,1
knapweed_ha,bench_mem_latency_cycles,3
knapweed_ha,bench_response_edges_after_forwarded_data,3
knapweed_ha,bench_response_edges_after_last_answer,5
knapweed_ha,bench_response_edges_after_memory_beats_apart,4
knapweed_ha,bench_response_edges_after_memory_data,3
knapweed_ha,bench_response_rate_L48,2
knapweed_ha,bench_response_rate_L50,2
knapweed_ha,bench_snoop_latency_cycles,4
knapweed_ha,cell_area_um2,11891.7
knapweed_ha,core_area_um2,28811
knapweed_ha,die_area_um2,29559.4
knapweed_ha,excepted_endpoints,342
knapweed_ha,exceptions,16
knapweed_ha,hold_slack_ns,0.003828
knapweed_ha,max_delays_ns,11.25
knapweed_ha,period_ns,1.25
knapweed_ha,power_mw,62.1233
knapweed_ha,setup_slack_ns,0.010105
knapweed_ha,synth_cells,76439
knapweed_ha,timed_endpoints,47153
knapweed_ha,wire_length_um,887504
