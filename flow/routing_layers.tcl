# ----------------------------------------------------------------------
# routing_layers.tcl   Signal layers and global-route capacity
# ----------------------------------------------------------------------

# Signals and clocks stop at M7. The top level's third of M7 lies in
# bands that obstructions hold from the floorplan on, so M7 keeps the
# same reserve as the layers below it.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 to M7 keep a fifth in reserve. At a quarter the north pin field
# stayed one track over on a few gcell edges beside the M5 straps, and
# the detailed router closed every signal net of such a route.
set_global_routing_layer_adjustment M2-M7 0.20
