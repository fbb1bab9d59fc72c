# LAYER CAPACITY
# Over the slices only M7 is free, and the gaps between slices carry the pool adders that sit between the slices'
# band-side pins and the band register. At the kit's 25% reduction on every layer the gaps overflowed on M4, so M4
# to M7 keep 90% of their tracks. M2 and M3 keep the kit's reduction for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
