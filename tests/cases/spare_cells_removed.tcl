# ----------------------------------------------------------------------
# spare_cells_removed.tcl   Every spare cell taken out
# ----------------------------------------------------------------------

set block   [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "spare_cells_removed: $removed spare cells removed"
