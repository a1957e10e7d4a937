# ----------------------------------------------------------------------
# spare_output_loaded.tcl   One spare inverter output on a net
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set inst  [$block findInst spare_g000_inv_0]
if {$inst eq "NULL"} {
  puts "spare_output_loaded: no spare_g000_inv_0 in the layout"
  return
}
$inst setDoNotTouch 0
set net [odb::dbNet_create $block spare_output_case]
[$inst findITerm Y] connect $net
puts "spare_output_loaded: spare_g000_inv_0/Y drives [$net getName]"
