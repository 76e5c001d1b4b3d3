# Written by scripts/fanout_slew.py from the per-net load slew tables of run 014 (make at ac3f1e3) (3_place and 6_final, written by flow/lib/fanout_slew.tcl at SS); a rise is the worst load slew after extraction less the placement estimate, for nets with the same loads in both
run,loads,nets,median_rise_ps,p90_rise_ps,median_ratio
run 014 (make at ac3f1e3),17-31,995,10.6,35.3,1.09
run 014 (make at ac3f1e3),32-47,361,22.7,62.6,1.18
run 014 (make at ac3f1e3),48-63,141,37.2,89.8,1.30
run 014 (make at ac3f1e3),64+,58,43.9,109.1,1.36
