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

# Spare-cell groups, shipped beside the netlist
source $::env(FLOW_DIR)/spare_table.tcl
write_spare_table $block $out_dir/spare_cells.txt

# ----------------------------------------------------------------------
# Abstract: M7 bands open
# ----------------------------------------------------------------------

# The abstract covers every layer that holds a shape over the whole
# block. Its M7 cover is cut back to the block's own tracks, one spacing
# short of each reserved band, so that the top level can route there.
set dbu           [$block getDbUnitsPerMicron]
set reserve_layer [[[ord::get_db] getTech] findLayer M7]
set spacing       [$reserve_layer getSpacing]
set die           [$block getDieArea]

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserve_layer} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
if {[llength $bands] == 0} {
  error "final: no reserved M7 band in the database"
}

set cover {}
set from [$die xMin]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band band_lx band_ux
  lappend cover [format "     RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double($from) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double($band_lx - $spacing) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set from [expr {$band_ux + $spacing}]
}
lappend cover [format "     RECT  %.3f %.3f %.3f %.3f ;" \
  [expr {double($from) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

set handle [open $out_dir/$top.lef]
set abstract [read $handle]
close $handle
set replaced [regsub {(\n\s*LAYER M7 ;\n)(\s*RECT[^\n]*;\n)+} $abstract "\\1[join $cover \n]\n" abstract]
if {$replaced != 1} {
  error "final: the abstract has $replaced M7 obstruction groups, 1 expected"
}
set handle [open $out_dir/$top.lef w]
puts -nonewline $handle $abstract
close $handle
puts "final: abstract M7 cover cut around [llength $bands] reserved bands"

# ----------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_design_figures final
report_clock_table final
report_stage_summary final [mode_slacks]
