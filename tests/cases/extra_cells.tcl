# ----------------------------------------------------------------------
# extra_cells.tcl   Ten thousand buffers more than the design holds
# ----------------------------------------------------------------------

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 10000} {incr index} {
  odb::dbInst_create [ord::get_db_block] $master extra_buffer_$index
}
puts "extra_cells: 10000 BUFx2_ASAP7_75t_R added"
