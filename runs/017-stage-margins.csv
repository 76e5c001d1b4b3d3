# Written by scripts/stage_margin.py from the endpoint slack reports of make at 130f10b; setup slack at SS in ps. Excess is stage slack less sign-off slack, a miss is excess less the margin, within counts misses of at most 40 ps among the worst 200 endpoints at sign-off
run,stage,margin_ps,endpoints,median_excess_ps,within,share_pct,worst_miss_ps,worst_endpoint
make at 130f10b,place,49,200,44.1,178,89.0,196.1,u_tracker.g_entry[12].u_entry.u_payload_gate.u_icg/ENA
make at 130f10b,cts,34,200,26.5,197,98.5,121.1,u_hint.g_slot[0].mask[5]$_DFF_P_/D
make at 130f10b,grt,2,200,-0.6,200,100.0,-30.8,mesh_rsp_tag[17]$_DFFE_PP_/D
