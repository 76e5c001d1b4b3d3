# Written by scripts/margin_paths.py from the endpoint slack reports and the worst paths at sign-off of make at 2dee4ee; setup at SS in ps. A miss is stage slack less sign-off slack less the stage's margin; the worst 200 endpoints at sign-off are split by their worst path's start, a register or an input port
run,stage,start,endpoints,within,share_pct,median_miss_ps,worst_miss_ps,mean_skew_ps,skew_correlation
make at 2dee4ee,place,registers,161,146,90.7,-2.3,173.3,-7.7,-0.80
make at 2dee4ee,place,sock1_dat_valid,39,39,100.0,-19.6,-23.9,-3.3,0.22
make at 2dee4ee,cts,registers,161,161,100.0,-6.8,33.9,-7.7,0.23
make at 2dee4ee,cts,sock1_dat_valid,39,39,100.0,-11.6,-16.5,-3.3,0.40
make at 2dee4ee,grt,registers,161,161,100.0,-1.1,34.8,-7.7,0.34
make at 2dee4ee,grt,sock1_dat_valid,39,39,100.0,-10.5,-17.3,-3.3,0.42
