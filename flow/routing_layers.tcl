# ----------------------------------------------------------------------
# routing_layers.tcl   Signal layers and global-route capacity
# ----------------------------------------------------------------------

# Signals and clocks stop at M7. A third of M7 belongs to the top
# level's buses, so global routing is given 40% less of it.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 to M6 keep a fifth in reserve. At a quarter the north pin field
# stayed one track over on a few gcell edges beside the M5 straps, and
# the detailed router closed every signal net of such a route.
set_global_routing_layer_adjustment M2-M6 0.20
set_global_routing_layer_adjustment M7    0.40
