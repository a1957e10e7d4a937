# ----------------------------------------------------------------------
# gray_bit_loaded.tcl   Heavy wire load on one lane FIFO pointer bit
# ----------------------------------------------------------------------

# 60 fF on one bit of one bus slows that bit alone, which opens the
# bus's spread far beyond its bound.
foreach cell [get_cells -hierarchical *write_gray_q*] {
  if {[string match {u_tx.g_lane?0?.u_lane_fifo.write_gray_q?1?*} [get_full_name $cell]]} {
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set_load 60 [get_nets -of_objects $output]
    puts "gray_bit_loaded: 60 fF on [get_full_name [get_nets -of_objects $output]]"
    break
  }
}
