# ----------------------------------------------------------------------
# shift.sdc   Ottawa-STK scan shift mode constraints
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name rx_clk0  -period $shift_period [get_ports rx_clk0]
create_clock -name rx_clk1  -period $shift_period [get_ports rx_clk1]
create_clock -name rx_clk2  -period $shift_period [get_ports rx_clk2]
create_clock -name rx_clk3  -period $shift_period [get_ports rx_clk3]
create_clock -name tx_clk   -period $shift_period [get_ports tx_clk]

# No clock groups, as in the functional mode: the crossings keep the
# bounds that they have there.

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

# Held high in this mode, so that every scan flop takes its chain input
# and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains, west edge: 30% of the shift period. Chains 0 to 15 are
# stitched on core_clk, 16 to 19 on rx_clk0 to rx_clk3 and 20 on tx_clk.
set chain_clocks [concat [lrepeat 16 core_clk] rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk]
set scan_budget  [expr {0.30 * $shift_period}]

for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set_input_delay  {*}$outside($clock) -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$outside($clock) -min 0            [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside($clock) -max $scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside($clock) -min 0            [get_ports "scan_out\[$chain\]"]
}

# Every other port is driven and strobed by the tester at 3 ns from its
# own domain's clock. The register port and the resets are timed here as
# ordinary core and lane inputs, because the tester holds them against
# the shift clocks.
set port_budget 3000

set core_inputs  [get_ports {core_rst_n cell_in_valid cell_in_data[*] cell_out_ready
                             reg_req reg_write reg_addr[*] reg_wdata[*]}]
set core_outputs [get_ports {cell_in_ready cell_out_valid cell_out_data[*] reg_ack reg_rdata[*]}]

set_input_delay  {*}$outside(core_clk) -max $port_budget $core_inputs
set_input_delay  {*}$outside(core_clk) -min 0            $core_inputs
set_output_delay {*}$outside(core_clk) -max $port_budget $core_outputs
set_output_delay {*}$outside(core_clk) -min 0            $core_outputs

foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "rx_rst_n$lane lane${lane}_rx_valid lane${lane}_rx_data\[*\]"]
  set_input_delay {*}$outside(rx_clk$lane) -max $port_budget $lane_inputs
  set_input_delay {*}$outside(rx_clk$lane) -min 0            $lane_inputs
}

set lane_outputs [get_ports {lane*_tx_valid lane*_tx_data[*]}]

set_input_delay  {*}$outside(tx_clk) -max $port_budget [get_ports tx_rst_n]
set_input_delay  {*}$outside(tx_clk) -min 0            [get_ports tx_rst_n]
set_output_delay {*}$outside(tx_clk) -max $port_budget $lane_outputs
set_output_delay {*}$outside(tx_clk) -min 0            $lane_outputs

# ----------------------------------------------------------------------
# Crossings between the clocks
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] crossings.sdc]
