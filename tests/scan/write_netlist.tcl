# ----------------------------------------------------------------------
# write_netlist.tcl   Stitched netlist of a layout for simulation
# ----------------------------------------------------------------------

read_db $::env(SCAN_DB)

if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

# Taps and fillers have no function and no model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
