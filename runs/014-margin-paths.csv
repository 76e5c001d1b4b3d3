# Written by scripts/margin_paths.py from the endpoint slack reports and the worst paths at sign-off of run 014; setup at SS in ps. A miss is stage slack less sign-off slack less the stage's margin; the worst 200 endpoints at sign-off are split by their worst path's start, a register or an input port
run,stage,start,endpoints,within,share_pct,median_miss_ps,worst_miss_ps,mean_skew_ps,skew_correlation
run 014,place,registers,124,117,94.4,23.4,157.5,-8.2,-0.16
run 014,place,mesh_rsp_ready,44,30,68.2,1.9,54.8,-24.4,-0.29
run 014,place,sock1_dat_valid,24,0,0.0,67.7,78.7,-32.8,0.36
run 014,place,mem_wdat_ready,8,8,100.0,16.2,26.3,-34.1,0.15
run 014,cts,registers,124,121,97.6,-5.8,42.7,-8.2,0.40
run 014,cts,mesh_rsp_ready,44,44,100.0,2.1,-32.5,-24.4,-0.03
run 014,cts,sock1_dat_valid,24,23,95.8,28.7,40.6,-32.8,0.28
run 014,cts,mem_wdat_ready,8,8,100.0,-16.1,-26.7,-34.1,0.23
run 014,grt,registers,124,122,98.4,-7.4,41.1,-8.2,0.39
run 014,grt,mesh_rsp_ready,44,44,100.0,11.8,23.6,-24.4,0.04
run 014,grt,sock1_dat_valid,24,12,50.0,40.1,53.1,-32.8,0.42
run 014,grt,mem_wdat_ready,8,8,100.0,25.1,35.1,-34.1,0.27
