# Written by scripts/stage_margin.py from the endpoint slack reports of run 011 (31f6019, repair stage from abe189d); setup slack at SS in ps. Excess is stage slack less sign-off slack, a miss is excess less the margin, within counts misses of at most 40 ps among the worst 200 endpoints at sign-off
run,stage,margin_ps,endpoints,median_excess_ps,within,share_pct,worst_miss_ps,worst_endpoint
"run 011 (31f6019, repair stage from abe189d)",place,49,200,56.1,182,91.0,171.0,u_mesh_out.u_out_gate.u_icg/ENA
"run 011 (31f6019, repair stage from abe189d)",cts,34,200,18.2,180,90.0,71.7,u_databuf.g_macro[0].data[169]$_DFF_P_/D
"run 011 (31f6019, repair stage from abe189d)",grt,2,200,-8.1,188,94.0,44.8,u_databuf.g_macro[0].data[29]$_DFF_P_/D
