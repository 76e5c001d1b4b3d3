# Clock tree preparation
source $::env(PROJECT_DIR)/flow/lib/clock_macros.tcl

# Estimate clock wires on M5, where the tree is routed, instead of the kit's average of all layers
set_wire_rc -clock -layer M5

# Keep the macros off the tree builder's separate macro tree
hold_macro_clocks $::env(MACRO_CLOCK_PIN)

# Resize the clock gates
# Synthesis maps every gate to the RVT ICGx1, which took 35 to 40 ps to drive its subtree at SS. The tree
# builder balances the free registers against the slowest gated branch, so that delay came back as
# balance buffers on the whole register tree.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "ICG*" [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL) } {
    replace_cell [sta::get_full_name [sta::find_instance [$inst getName]]] $::env(CLOCK_GATE_CELL)
    incr gates
  }
}
puts "clock prepare: $gates clock gates resized to $::env(CLOCK_GATE_CELL)"
