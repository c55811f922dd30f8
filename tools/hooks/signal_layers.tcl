# Signal nets that must leave a layer to the clock trunks are held to the layers named.
set_net_routing -layers $held_layers [get_nets $held_nets]
