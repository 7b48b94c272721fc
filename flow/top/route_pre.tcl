# Trunk, H-tree and the upper levels of the trees stay on M6 and M7.
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
