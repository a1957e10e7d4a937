# ----------------------------------------------------------------------
# write_netlist.tcl   Logic netlist of a saved layout stage
# ----------------------------------------------------------------------

read_db $::env(NETLIST_DB)

# Fill, decap and taps carry no logic, so the netlist leaves them out.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(NETLIST_FILE)
