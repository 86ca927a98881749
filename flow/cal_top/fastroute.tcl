# Over the lanes the top routes only on M6 and above, where pin access takes
# little of the tracks, so those layers keep more of their capacity than the
# crowded lower ones. The router rounds down per gcell, and 0.1 keeps 8 of
# the 9 M6 tracks of a gcell.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.1
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
