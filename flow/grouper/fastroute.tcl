# Global routing capacity

# Keep most of Metal2 and half of Metal3 free for the detailed router, which
# spends most of its time where Metal2 is crowded. TopMetal1 carries the
# long north-south routes up the east strip and the west margin.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
