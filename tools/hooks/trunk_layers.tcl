# The router strays below its clock layer range near busy pins unless each net is held.
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]
