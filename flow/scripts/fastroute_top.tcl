# Top-level global-route layers

# The top's logic fills part of a wide strip, and the trial route of the placed top overflowed by
# 325 at the platform's 25% layer adjustment while using 22% of the tracks. 17% is the router's own
# suggestion, and the strip leaves detailed routing room.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.17
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
