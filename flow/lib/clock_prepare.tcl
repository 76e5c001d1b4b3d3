# Clock tree preparation
source $::env(PROJECT_DIR)/flow/lib/clock_macros.tcl

# Estimate clock wires on M5, where the tree is routed, instead of the kit's average of all layers
set_wire_rc -clock -layer M5

# Keep the macros off the tree builder's separate macro tree
hold_macro_clocks $::env(MACRO_CLOCK_PIN)
