# Written by scripts/stage_margin.py from the endpoint slack reports of make at 2dee4ee; setup slack at SS in ps. Excess is stage slack less sign-off slack, a miss is excess less the margin, within counts misses of at most 40 ps among the worst 200 endpoints at sign-off
run,stage,margin_ps,endpoints,median_excess_ps,within,share_pct,worst_miss_ps,worst_endpoint
make at 2dee4ee,place,49,200,42.4,185,92.5,173.3,u_tracker.g_entry[16].u_entry.u_payload_gate.u_icg/ENA
make at 2dee4ee,cts,34,200,25.8,200,100.0,33.9,u_databuf.g_macro[0].data[93]$_DFF_P_/D
make at 2dee4ee,grt,2,200,-1.7,200,100.0,34.8,u_snoop.u_queue.storage[227]$_DFF_P_/D
