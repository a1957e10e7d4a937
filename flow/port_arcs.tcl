# ----------------------------------------------------------------------
# port_arcs.tcl   Port arcs of the block from timed paths
# ----------------------------------------------------------------------

# The worst path of one check on a group of ports, as port, arc and
# slack in ps. An input's setup or hold is counted at the block's pin:
# the delay from the pin to the register and the register's own check,
# against the clock's latency to that register less the pessimism that
# the two paths share. On a timing model the delay and the latency are
# inside the arc, so the same sum gives the model's own figure. An
# output's arc is its arrival after the clock edge.
proc port_arc {check ports scene} {
  set delay     [dict get {setup max hold min late max early min} $check]
  set direction [expr {$check in {setup hold} ? "-from" : "-to"}]
  set ends [find_timing_paths $direction $ports -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end     [lindex $ends 0]
  set arrival [get_property $end arrival]
  set slack   [get_property $end slack]
  if {$check in {late early}} {
    return [list [get_full_name [get_property $end endpoint]] $arrival $slack]
  }

  set port_time [get_property [lindex [get_property $end points] 0] arrival]
  set margin    [sta::time_sta_ui [$end margin]]
  set latency   [sta::time_sta_ui [$end target_clk_delay]]
  set crpr      [sta::time_sta_ui [$end check_crpr]]
  set path      [expr {$arrival - $port_time}]
  if {$check eq "setup"} {
    set arc [expr {$path + $margin - $latency - $crpr}]
  } else {
    set arc [expr {$margin + $latency - $crpr - $path}]
  }
  return [list [get_full_name [get_property $end startpoint]] $arc $slack]
}

# Checks of the table, by the corner that binds them
set port_checks {
  slow {setup cell_in_data setup lane0_rx_data late cell_out_data late lane0_tx_data}
  fast {hold  cell_in_data hold  lane0_rx_data early cell_out_data early lane0_tx_data}
}
