# ----------------------------------------------------------------------
# layout_eco.mk   Router options of the functional ECO
# ----------------------------------------------------------------------

# Options of the router's own repair_timing: no placed cell moves, and
# ends that meet the hold margin get no padding.
LAYOUT_ECO_SETUP_REPAIR := -skip_cell_moves
LAYOUT_ECO_HOLD_REPAIR  := -hold_missed_only -skip_cell_moves
