# Top global routing layers

# The congestion left after placement sits in the spine, where the ingress
# bus runs on M4 and M6 with few vias. Reserve less of the upper layers than
# the platform's flat quarter, and keep M2 for the cells' pin access.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
