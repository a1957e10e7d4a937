# ----------------------------------------------------------------------
# scan_out_moved.tcl   First chain's scan output taken from its first flop
# ----------------------------------------------------------------------

set case_block [ord::get_db_block]

# First flop of chain 0 in the chain list
set case_name ""
set case_handle [open $::env(HOLD_CHAINS)]
set case_in_first 0
while {[gets $case_handle line] >= 0 && $case_name eq ""} {
  if {[regexp {^chain\s+(\d+)} $line -> number]} {
    set case_in_first [expr {$number == 0}]
  } elseif {$case_in_first && [string trim $line] ne ""} {
    set case_name [string trim $line]
  }
}
close $case_handle

set case_flop ""
foreach inst [$case_block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq $case_name} {
    set case_flop $inst
  }
}
if {$case_flop eq ""} {
  error "scan_out_moved: the first flop of chain 0 was not found"
}

# The port buffer of scan_out[0] takes its input from that flop instead
set case_port_net [[$case_block findBTerm "scan_out\[0\]"] getNet]
set case_buffer ""
foreach iterm [$case_port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set case_buffer [$iterm getInst]
  }
}
foreach iterm [$case_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect [[$case_flop findITerm QN] getNet]
  }
}
puts "scan_out_moved: scan_out\[0\] now driven from [$case_flop getName]"
