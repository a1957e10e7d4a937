# ----------------------------------------------------------------------
# routing_layers.tcl   Signal layers and global-route capacity
# ----------------------------------------------------------------------

# Signals and clocks stop at M7. A third of M7 belongs to the top
# level's buses, so global routing is given 40% less of it.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7    0.40
