# ----------------------------------------------------------------------
# scan_si_open.tcl   Leaves the scan input of one chain's first flop open
# ----------------------------------------------------------------------

# The port may reach the flop through the input buffers of repair.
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
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
puts "scan_si_open: SI of $opened left open"
