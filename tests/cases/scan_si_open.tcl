# ----------------------------------------------------------------------
# scan_si_open.tcl   Leaves the scan input of one chain's first flop open
# ----------------------------------------------------------------------

# The port may reach the flop through the buffers and inverter pairs
# of repair.
set net [[[ord::get_db_block] findBTerm {scan_in[16]}] getNet]
set opened ""

while {$opened eq "" && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      $iterm disconnect
      set opened [[$iterm getInst] getName]
      break
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
if {$opened eq ""} {
  error "scan_si_open: no scan input found behind scan_in\[16\]"
}
puts "scan_si_open: SI of $opened left open"
