# Global route preparation

# Reserve GRT_LAYER_ADJUSTMENT of each layer for the detailed router instead of the kit's 25%. At the kit's share,
# overflows beside macros can outlast every congestion iteration (run 005).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)

# Keep clock nets on the kit's clock layers (M4 and up). The kit sets them at the floorplan, but the range lives in
# the router's session and not in the database, so each later session routed clocks from M2. In run 007 a leaf net
# of a gated branch ran 17 um on M3 and 6.5 um on M2, and its registers saw 170 ps of clock slew at TT.
if { ![info exists ::env(MIN_CLK_ROUTING_LAYER)] } {
  utl::error FLW 930 "route prepare: MIN_CLK_ROUTING_LAYER is not set"
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Give the flow's incremental routes after repair the same tolerance as its first route. The flow passes
# GLOBAL_ROUTE_ARGS to the first route only, and an incremental route then stops on the overflows that the first
# one handed on.
if { [lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 && [info commands flow_global_route] eq "" } {
  rename global_route flow_global_route
  proc global_route { args } {
    if { [lsearch -exact $args -end_incremental] >= 0 } {
      lappend args -allow_congestion
    }
    flow_global_route {*}$args
  }
}

# Repair setup to the global route's stage margin
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN_PS)
