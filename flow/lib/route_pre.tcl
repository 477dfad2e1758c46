# Global-route capacity by layer, set ahead of global routing only, so that
# the placer keeps the platform's flat 0.25.
# The cluster's first route left M2 and M3 at 50% and 55% of their capacity
# and M4 to M6 at 21%, 30% and 2%, and its detailed route needed 3 h 56 min,
# most of it on M2 end-of-line spacing. Less room on M2 and M3 moves wires up
# and leaves pin access its tracks.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
