# ----------------------------------------------------------------------
# func.sdc   Ottawa-STK functional mode constraints
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period 677.9
set lane_period 1204.7

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk0  -period $lane_period [get_ports rx_clk0]
create_clock -name rx_clk1  -period $lane_period [get_ports rx_clk1]
create_clock -name rx_clk2  -period $lane_period [get_ports rx_clk2]
create_clock -name rx_clk3  -period $lane_period [get_ports rx_clk3]
create_clock -name tx_clk   -period $lane_period [get_ports tx_clk]

# The six clocks are asynchronous but get no clock groups, because groups
# would remove the bounds that the crossings below keep. A crossing left
# without a bound is timed between the nearest edges of its two clocks and
# fails.

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

# Held low in this mode, so that every scan flop takes its functional data
# and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port environment and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The memory macros have a typical view only. Their delays carry 10% in
# place of the 5% above to cover the slow and fast corners.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x21 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay 1.10 $macro_cells

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the
# tree is built.
source /opt/signoff/sdc.tcl

foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  set outside($clock) [at_mean_arrival $clock]
}

# Cell buses, north edge
set cell_inputs  [get_ports {cell_in_valid cell_in_data[*] cell_out_ready}]
set cell_outputs [get_ports {cell_in_ready cell_out_valid cell_out_data[*]}]

set_input_delay  {*}$outside(core_clk) -max 270 $cell_inputs
set_input_delay  {*}$outside(core_clk) -min 0   $cell_inputs
set_output_delay {*}$outside(core_clk) -max 270 $cell_outputs
set_output_delay {*}$outside(core_clk) -min 0   $cell_outputs

# Lane receive, south edge
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane${lane}_rx_valid lane${lane}_rx_data\[*\]"]
  set_input_delay {*}$outside(rx_clk$lane) -max 540 $lane_inputs
  set_input_delay {*}$outside(rx_clk$lane) -min 0   $lane_inputs
}

# Lane transmit, south edge
set lane_outputs [get_ports {lane*_tx_valid lane*_tx_data[*]}]

set_output_delay {*}$outside(tx_clk) -max 540 $lane_outputs
set_output_delay {*}$outside(tx_clk) -min 0   $lane_outputs

# Scan, west edge: 30% of the period of each chain's clock. Chains 0 to 15
# are stitched on core_clk, 16 to 19 on rx_clk0 to rx_clk3 and 20 on tx_clk.
set chain_clocks [concat [lrepeat 16 core_clk] rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk]

for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock  [lindex $chain_clocks $chain]
  set period [expr {$clock eq "core_clk" ? $core_period : $lane_period}]
  set budget [expr {0.30 * $period}]
  set_input_delay  {*}$outside($clock) -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$outside($clock) -min 0       [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside($clock) -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside($clock) -min 0       [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------
# Register port, west edge
# ----------------------------------------------------------------------

# The port is asynchronous to every clock of the block, so its inputs and
# outputs get no port delay.

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

# reg_req is bounded to its synchronizer, and the address, data and write
# flag to the registers that sample them two core cycles after the
# synchronized request. The manager holds these stable from 2 ns before
# reg_req rises, so the same 2 ns bound keeps the sample inside that window.
set_max_delay 2000 -ignore_clock_latency \
  -from [get_ports reg_req] \
  -to   [get_cells u_reg_port.u_req_sync.stage1*]
set_max_delay 2000 -ignore_clock_latency \
  -from [get_ports {reg_write reg_addr[*] reg_wdata[*]}] \
  -to   [get_cells {u_reg_port.access_write* u_reg_port.access_address* u_reg_port.access_wdata*}]

# reg_rdata is loaded four core cycles (2.7 ns) before reg_ack rises, so
# with both bounded at 2 ns the data settle at the pins before the
# manager can see the acknowledge.
set_max_delay 2000 -ignore_clock_latency -to $register_outputs

# The two sides share no clock, so there is no hold relation to check.
set_false_path -hold -from $register_inputs
set_false_path -hold -to   $register_outputs

# ----------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------

# Each reset is asserted and released asynchronously and is sampled as
# data by the two-stage synchronizer of its own domain. It is bounded like
# the register port so that its arrival stays well inside the 20 ns
# minimum reset length.
set_max_delay 2000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.stage1*]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rx_rst_n0]  -to [get_cells u_rx0_reset_sync.stage1*]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rx_rst_n1]  -to [get_cells u_rx1_reset_sync.stage1*]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rx_rst_n2]  -to [get_cells u_rx2_reset_sync.stage1*]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rx_rst_n3]  -to [get_cells u_rx3_reset_sync.stage1*]
set_max_delay 2000 -ignore_clock_latency -from [get_ports tx_rst_n]   -to [get_cells u_tx_reset_sync.stage1*]

# Asynchronous, so no hold relation to any clock
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 tx_rst_n}]

# ----------------------------------------------------------------------
# Crossings between the clocks
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] crossings.sdc]
