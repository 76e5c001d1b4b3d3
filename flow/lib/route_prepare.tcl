# Global route preparation

# Leave 20% of each layer for the detailed router instead of the kit's 25%. At 25% the block kept 14 overflows
# beside the data macros after 60 congestion iterations, and the router asked for 19%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
