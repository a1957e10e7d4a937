# ----------------------------------------------------------------------
# scan_hop_swapped.tcl   Two scan inputs of the first chain exchanged
# ----------------------------------------------------------------------

set case_block [ord::get_db_block]

# Second and third flops of chain 0 in the chain list
set case_names {}
set case_handle [open $::env(HOLD_CHAINS)]
set case_in_first 0
while {[gets $case_handle line] >= 0 && [llength $case_names] < 3} {
  if {[regexp {^chain\s+(\d+)} $line -> number]} {
    set case_in_first [expr {$number == 0}]
  } elseif {$case_in_first && [string trim $line] ne ""} {
    lappend case_names [string trim $line]
  }
}
close $case_handle

set case_flops {}
foreach inst [$case_block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {$plain eq [lindex $case_names 1] || $plain eq [lindex $case_names 2]} {
    lappend case_flops $inst
  }
}
if {[llength $case_flops] != 2} {
  error "scan_hop_swapped: the flops of chain 0 were not found"
}

lassign $case_flops case_a case_b
set case_net_a [[$case_a findITerm SI] getNet]
set case_net_b [[$case_b findITerm SI] getNet]
[$case_a findITerm SI] disconnect
[$case_b findITerm SI] disconnect
[$case_a findITerm SI] connect $case_net_b
[$case_b findITerm SI] connect $case_net_a
puts "scan_hop_swapped: scan inputs of [$case_a getName] and [$case_b getName] exchanged"
