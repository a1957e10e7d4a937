# ----------------------------------------------------------------------
# place.tcl   Global placement, repair and legalization
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/reports.tcl

set out_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# Cells cover about a third of the free core, so the density target
# sets how tightly each unit gathers around its macros and pins. At 0.60
# the transmit path packed the north band under the cell_in pins, and
# its global route overflowed there.
set place_density 0.50

# The pins are fixed by the floorplan. Letting them float (-skip_io)
# would also switch off the timing and routability aims of the placer.
# Cells swell where routes would fill 85% of a gcell edge. At nine tenths
# one M4 edge among the resequencer's record registers, near (222, 169),
# stayed a track over in global routing on three builds of release 1.4,
# and at the full measure the channels' last edges did.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.85 -density $place_density

# Scripts that work on the first placement, such as scan stitching by
# location, are named by the make flow and run here.
foreach script $::env(PLACE_AFTER_GLOBAL) {
  source $script
  global_placement -incremental -timing_driven -routability_driven -routability_target_rc_metric 0.85 -density $place_density
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_tie_fanout -separation 0.5
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# The groups go in after the tie repair, which would otherwise give
# every spare input a tie cell of its own, and are fixed before the
# other cells are legalized around them.
source $::env(FLOW_DIR)/spare_cells.tcl

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set flavour_count [dict create L 0 R 0 SL 0]
set standard_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavour_count $flavour
    incr standard_cells
  }
}
dict for {flavour count} $flavour_count {
  puts [format "cells %-2s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $standard_cells}]]
}

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db  $out_dir/place.odb
write_def $out_dir/place.def
write_netlist $out_dir/place.v

report_stage_summary place [mode_slacks]
