# Top global routing layers

# Keep a seventh of M2 for pin access and a twentieth of the layers above. The spine's middle, around
# the Doppler-aid table, is the tightest place: its buses to all eight slices and the hold buffers of
# the scan chains crowd the horizontal layers there.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
