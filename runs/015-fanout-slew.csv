# Written by scripts/fanout_slew.py from the per-net load slew tables of run 015 (make at 2dee4ee) (3_place and 6_final, written by flow/lib/fanout_slew.tcl at SS); a rise is the worst load slew after extraction less the placement estimate, for nets with the same loads in both
run,loads,nets,median_rise_ps,p90_rise_ps,median_ratio
run 015 (make at 2dee4ee),17-31,1104,10.2,33.2,1.08
run 015 (make at 2dee4ee),32-47,434,9.9,34.5,1.06
run 015 (make at 2dee4ee),48-63,51,44.5,93.8,1.36
run 015 (make at 2dee4ee),64+,10,39.5,108.6,1.29
