# ----------------------------------------------------------------------
# final.tcl   Final database, DEF, netlist and abstract
# ----------------------------------------------------------------------

set ::clock_tree_built 1

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl

set block    [ord::get_db_block]
set out_dir  $::env(STAGE_DIR)
set top      $::env(DESIGN_TOP)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_placement -verbose
check_wiring

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "final: $unplaced instances are not placed"
}

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_netlist $out_dir/final.v
write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef

# ----------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_design_figures final
report_clock_table final
report_stage_summary final [mode_slacks]
