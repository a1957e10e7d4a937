# ----------------------------------------------------------------------
# pin_on_wrong_edge.tcl   Moves one north output pin to the west edge
# ----------------------------------------------------------------------

set die [[ord::get_db_block] getDieArea]
set y   [expr {([$die yMin] + [$die yMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}]
place_pin -pin_name {cell_out_data[5]} -layer M4 -location [list 0.0 $y] -force_to_die_boundary
