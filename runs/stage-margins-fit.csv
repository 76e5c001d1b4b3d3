# Written by scripts/stage_margin.py from the endpoint slack reports of run 007, run 009, run 010 (the fit runs; every endpoint of the place, cts and grt stages re-timed from each run's stored stage databases, the worst 500 at sign-off from the flow's final check); setup slack at SS in ps. Excess is stage slack less sign-off slack, a miss is excess less the margin, within counts misses of at most 40 ps among the worst 200 endpoints at sign-off
run,stage,margin_ps,endpoints,median_excess_ps,within,share_pct,worst_miss_ps,worst_endpoint
run 007,place,49,200,43.6,175,87.5,144.1,u_tracker.g_entry[5].u_entry.u_payload_gate.u_icg/ENA
run 007,cts,34,200,33.5,185,92.5,56.5,u_snoop.head_addr[16]$_DFFE_PP_/D
run 007,grt,2,200,-1.3,199,99.5,59.7,u_snoop.head_addr[16]$_DFFE_PP_/D
run 009,place,49,200,33.9,120,60.0,126.9,u_tracker.g_entry[23].u_entry.u_payload_gate.u_icg/ENA
run 009,cts,34,200,10.1,173,86.5,-60.6,head_data[100]$_DFFE_PP_/D
run 009,grt,2,200,1.1,199,99.5,48.0,mesh_rsp_data[38]$_DFFE_PP_/D
run 010,place,49,200,62.0,118,59.0,96.5,u_tracker.g_entry[27].u_entry.u_payload_gate.u_icg/ENA
run 010,cts,34,200,26.5,175,87.5,-69.4,u_mem_if.head_addr[10]$_DFFE_PP_/D
run 010,grt,2,200,-0.4,200,100.0,-39.8,head_data[338]$_DFFE_PP_/D
