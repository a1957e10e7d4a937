# ----------------------------------------------------------------------
# power_clock_cut.tcl   One register clocked from a floating net
# ----------------------------------------------------------------------

# No clock then reaches the register, so the breakdown cannot place its
# clock pin and must fail.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [odb::dbNet_create $block power_clock_cut_net]
puts "power_clock_cut: [$register getName] clocked from a floating net"
