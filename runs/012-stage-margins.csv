# Written by scripts/stage_margin.py from the endpoint slack reports of run 012 (3761d13); setup slack at SS in ps. Excess is stage slack less sign-off slack, a miss is excess less the margin, within counts misses of at most 40 ps among the worst 200 endpoints at sign-off
run,stage,margin_ps,endpoints,median_excess_ps,within,share_pct,worst_miss_ps,worst_endpoint
run 012 (3761d13),place,49,200,73.0,155,77.5,157.5,u_hint.g_slot[0].u_slot_gate.u_icg/ENA
run 012 (3761d13),cts,34,200,32.7,196,98.0,42.7,mesh_rsp_data[249]$_DFFE_PP_/D
run 012 (3761d13),grt,2,200,7.7,186,93.0,53.1,u_combiner.g_data[1].u_skid.spare_data[46]$_DFFE_PP_/D
