# Global routing capacity by layer
#
# Metal2 and Metal4 keep their full capacity. The SRAMs block them over their
# whole area, so every north-south wire past the upper row runs in the
# corridor between S2 and S3 or along the die's edges. The horizontal layers
# give up capacity for a faster detailed route.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
