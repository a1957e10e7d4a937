# ----------------------------------------------------------------------
# extra_macros.tcl   Four payload memories more than the design holds
# ----------------------------------------------------------------------

set master [[ord::get_db] findMaster fakeram_256x128]
for {set index 0} {$index < 4} {incr index} {
  odb::dbInst_create [ord::get_db_block] $master extra_payload_$index
}
puts "extra_macros: 4 fakeram_256x128 added"
