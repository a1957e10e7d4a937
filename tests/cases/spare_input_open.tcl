# ----------------------------------------------------------------------
# spare_input_open.tcl   One spare NAND2 input taken off its tie
# ----------------------------------------------------------------------

set inst [[ord::get_db_block] findInst spare_g000_nand2_0]
if {$inst eq "NULL"} {
  puts "spare_input_open: no spare_g000_nand2_0 in the layout"
  return
}
$inst setDoNotTouch 0
[$inst findITerm A] disconnect
puts "spare_input_open: spare_g000_nand2_0/A left open"
