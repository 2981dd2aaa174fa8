# ROUTING LAYERS
# Signals route on M2 to M7. Over a tile only M7 is free, because the tile's
# abstract obstructs M1 to M6, and M8 and M9 carry the power mesh alone. The
# clock nets that reach no register keep to the layers that the tree was
# balanced on.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# REPAIR SETTINGS
# The tool layer may give settings of the router's own repair.
if {[info exists ::env(ROUTER_SETTINGS)]} {
    source $::env(ROUTER_SETTINGS)
}
