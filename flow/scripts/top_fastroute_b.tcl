# REV B GLOBAL ROUTING LAYERS
# The platform's adjustment of 0.25 on every layer left 8 to 23 gcells of
# overflow in rev B's strip (run 27's placement with rev B's grid and density,
# global route alone); 0.22 routed with none, against 0.25 in rev A.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.22
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
