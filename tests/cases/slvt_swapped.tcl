# ----------------------------------------------------------------------
# slvt_swapped.tcl   Every second free RVT cell swapped for its SLVT twin
# ----------------------------------------------------------------------

set db      [ord::get_db]
set swapped 0
set index   0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base] || [$inst isDoNotTouch] || [incr index] % 2} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_swapped: $swapped cells now SLVT"
