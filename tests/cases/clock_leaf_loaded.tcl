# ----------------------------------------------------------------------
# clock_leaf_loaded.tcl   Heavy wire load on one leaf net of tx_clk
# ----------------------------------------------------------------------

# 500 fF on the leaf net of one transmit register delays that leaf
# alone, which opens the skew of tx_clk beyond its bound.
set register [lindex [all_registers -clock [get_clocks tx_clk] -clock_pins] 0]
set leaf     [get_nets -of_objects $register]
set_load 500 $leaf
puts "clock_leaf_loaded: 500 fF on [get_full_name $leaf]"
