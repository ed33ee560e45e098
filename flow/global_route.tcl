# Metal2 carries most pin access next to the rows, so it is derated hardest.
# These are set only for global routing, because the placer reads them too and
# would inflate the cells against them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
