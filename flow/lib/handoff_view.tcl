# Timing view of the finished block for the level above, one corner a session
# With several corners loaded, write_timing_model gives the fast view the slow corner's clock-to-output, which
# hides hold misses at the level above; so make runs this once a corner, with CORNERS naming that corner alone.
# write_timing_model also folds an input's driving cell into every arc from that input, the clock ports' too, so
# the view is written from the block's SDC without its driving cells and output loads (6_final_views.sdc, which
# make writes from 6_final.sdc). The level above gives its own drivers and loads.

source $::env(SCRIPTS_DIR)/load.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 940 "handoff view: CORNERS must name one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
load_design 6_final.odb 6_final_views.sdc
if { [llength [all_inputs]] == 0 } {
  utl::error FLW 941 "handoff view: the block has no inputs"
}
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $::env(HANDOFF_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
puts "handoff view: $corner done"
