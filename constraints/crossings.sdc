# ----------------------------------------------------------------------
# crossings.sdc   Ottawa-STK bounds on paths between clocks
# ----------------------------------------------------------------------

set lane_fifos      u_tx.g_lane*.u_lane_fifo
set elastic_buffers u_rx_link*.g_lane*.u_buffer

# ----------------------------------------------------------------------
# Gray pointers
# ----------------------------------------------------------------------

# A pointer moves one bit per step, so a synchronizer that samples it in
# mid-change reads the old or the new count, provided that each change
# lands before the next. Steps come at most once a cycle of the launching
# clock (677.9 ps on the core side), and each bit is bounded at the
# specification's 600 ps. Like every bound in this file it runs from the
# launching clock pin without clock latency, since the two clocks have no
# phase that it could refer to.
set gray_bound 600

# Lane FIFO write pointer, core_clk to tx_clk
set_max_delay $gray_bound -ignore_clock_latency \
  -from [get_cells $lane_fifos.write_gray_q*] \
  -to   [get_cells $lane_fifos.u_write_gray_sync.stage1*]

# Lane FIFO read pointer, tx_clk to core_clk
set_max_delay $gray_bound -ignore_clock_latency \
  -from [get_cells $lane_fifos.read_gray_q*] \
  -to   [get_cells $lane_fifos.u_read_gray_sync.stage1*]

# Elastic buffer write pointer, rx_clkN to core_clk
set_max_delay $gray_bound -ignore_clock_latency \
  -from [get_cells $elastic_buffers.write_gray_q*] \
  -to   [get_cells $elastic_buffers.u_write_gray_sync.stage1*]

# Elastic buffer read pointer, core_clk to rx_clkN
set_max_delay $gray_bound -ignore_clock_latency \
  -from [get_cells $elastic_buffers.read_gray_q*] \
  -to   [get_cells $elastic_buffers.u_read_gray_sync.stage1*]

# No hold relation across the clocks
set_false_path -hold -from [get_cells $lane_fifos.write_gray_q*]      -to [get_cells $lane_fifos.u_write_gray_sync.stage1*]
set_false_path -hold -from [get_cells $lane_fifos.read_gray_q*]       -to [get_cells $lane_fifos.u_read_gray_sync.stage1*]
set_false_path -hold -from [get_cells $elastic_buffers.write_gray_q*] -to [get_cells $elastic_buffers.u_write_gray_sync.stage1*]
set_false_path -hold -from [get_cells $elastic_buffers.read_gray_q*]  -to [get_cells $elastic_buffers.u_read_gray_sync.stage1*]

# ----------------------------------------------------------------------
# Lane FIFO words
# ----------------------------------------------------------------------

# The tx_clk output register reads a word through the storage mux only
# after the write pointer that covers it has passed both synchronizer
# stages, at least two tx_clk edges after the word was written. The word
# is bounded like its pointer, which leaves most of those 2.4 ns as margin.
set_max_delay $gray_bound -ignore_clock_latency \
  -from [get_cells $lane_fifos.storage*] \
  -to   [get_cells $lane_fifos.data_q*]

# No hold relation across the clocks
set_false_path -hold -from [get_cells $lane_fifos.storage*] -to [get_cells $lane_fifos.data_q*]

# ----------------------------------------------------------------------
# FIFO side resets
# ----------------------------------------------------------------------

# Each side of a two-clock FIFO passes its synchronized reset to the other
# side's synchronizer. The minimum reset length allows one period of the
# slower clock for that arrival and two for the stages, so the arrival is
# bounded at 1200 ps. The bound starts at the sending clock rather than at
# one register, so that it holds for any copy of the reset on the way.
set reset_bound 1200

# Core reset into the tx_clk side of each lane FIFO
set_max_delay $reset_bound -ignore_clock_latency \
  -from [get_clocks core_clk] \
  -to   [get_cells $lane_fifos.u_core_reset_sync.stage1*]

# Transmit reset into the core side of each lane FIFO
set_max_delay $reset_bound -ignore_clock_latency \
  -from [get_clocks tx_clk] \
  -to   [get_cells $lane_fifos.u_tx_reset_sync.stage1*]

# Core reset into the rx_clkN side of each elastic buffer
set_max_delay $reset_bound -ignore_clock_latency \
  -from [get_clocks core_clk] \
  -to   [get_cells $elastic_buffers.u_core_reset_sync.stage1*]

# Lane resets into the core side of each elastic buffer
set_max_delay $reset_bound -ignore_clock_latency \
  -from [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}] \
  -to   [get_cells $elastic_buffers.u_lane_reset_sync.stage1*]

# No hold relation across the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_cells $lane_fifos.u_core_reset_sync.stage1*]
set_false_path -hold -from [get_clocks tx_clk]   -to [get_cells $lane_fifos.u_tx_reset_sync.stage1*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells $elastic_buffers.u_core_reset_sync.stage1*]
set_false_path -hold -from [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}] \
                     -to   [get_cells $elastic_buffers.u_lane_reset_sync.stage1*]
