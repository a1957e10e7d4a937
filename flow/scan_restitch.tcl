# ----------------------------------------------------------------------
# scan_restitch.tcl   Scan chains in order of clock arrival
# ----------------------------------------------------------------------

# Each chain keeps its clock and its length from placement.

set restitch_block [ord::get_db_block]
set chain_output   $::env(STAGE_DIR)/scan_chains.txt

# ----------------------------------------------------------------------
# Chains as placement left them
# ----------------------------------------------------------------------

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

set flop_by_name [dict create]
foreach inst [$restitch_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flop_by_name [plain_name $inst] $inst
  }
}

set chains      {}
set chain_clock {}
set handle [open $chain_input]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> number clock length]} {
    lappend chains {}
    lappend chain_clock $clock
    continue
  }
  set name [string trim $line]
  if {![dict exists $flop_by_name $name]} {
    error "scan_restitch: the chain list names $name, which is no scan flop"
  }
  lset chains end [concat [lindex $chains end] [list [dict get $flop_by_name $name]]]
}
close $handle

# ----------------------------------------------------------------------
# New order of one chain
# ----------------------------------------------------------------------

# Every flop gets the place of its leaf in a walk of its clock tree from
# the port, which visits the later of two branches first. Neighbouring
# leaves share most of their path from the root, so that a hop's capture
# clock is seldom later than its launch clock and the derates of the
# constraints act on little of the two paths that they do not share.
proc output_pin_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        return [get_property $pin arrival_max_rise]
      }
    }
  }
  return 0.0
}

proc tree_walk {net} {
  global leaf_rank
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set through [expr {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")}]
    if {!$through} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend children [list [$term getNet] [output_pin_arrival $inst]]
      }
    }
  }
  if {![info exists leaf_rank([$net getName])]} {
    set leaf_rank([$net getName]) [array size leaf_rank]
  }
  foreach child [lsort -real -decreasing -index 1 $children] {
    tree_walk [lindex $child 0]
  }
}

foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  tree_walk [[$restitch_block findBTerm $clock] getNet]
}

# Flops under one leaf are clocked within a few ps of each other, so
# they are taken by position: each next the nearest to the one before,
# starting from the flop nearest the chain's last.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_order {flops} {
  global leaf_rank
  set leaves [dict create]
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if {![info exists leaf_rank([$net getName])]} {
      error "scan_restitch: [$flop getName] is clocked by [$net getName], which no clock tree reaches"
    }
    lassign [center $flop] x y
    dict lappend leaves $leaf_rank([$net getName]) [list $flop $x $y]
  }
  set order {}
  set here ""
  foreach rank [lsort -integer [dict keys $leaves]] {
    set left [dict get $leaves $rank]
    if {$here eq ""} {
      set here [lrange [lindex $left 0] 1 2]
    }
    while {[llength $left] > 0} {
      lassign $here here_x here_y
      set best 0
      set best_distance -1
      set index 0
      foreach entry $left {
        set distance [expr {abs([lindex $entry 1] - $here_x) + abs([lindex $entry 2] - $here_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set entry [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order [lindex $entry 0]
      set here [lrange $entry 1 2]
    }
  }
  return $order
}

# Synchronizer first stages are sampled from another clock; a chain that
# ended on one would carry that crossing out to its scan output.
proc is_first_stage {inst} {
  return [regexp {\.stage1(\[[0-9]+\])?\$} [plain_name $inst]]
}

proc move_first_stage_off_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $chain $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_restitch: a chain holds first stages only"
  }
  if {$index != $last} {
    set keep  [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keep
  }
  return $chain
}

# ----------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Inverters between a flop's QN and a net that it drives through buffers
proc inversions_to {net flop} {
  set count 0
  while {1} {
    set driver [driver_inst $net]
    if {$driver eq $flop} {
      return $count
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      error "scan_restitch: [$net getName] is not driven by [$flop getName] through buffers"
    }
    incr count [is_inverter $driver]
    set net [[input_term $driver] getNet]
  }
}

# The pin at which the scan output path of a chain's last flop is cut.
# Placement may have buffered QN so that one buffer or inverter feeds
# both logic and the scan output; only the buffers that drive the port's
# path alone may change their driver. The cut is the input of the first
# such buffer whose net carries QN with an even number of inversions, so
# that the bit keeps its sense.
proc scan_out_cut {flop port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set cut ""
  while {1} {
    set driver [driver_inst $net]
    if {$driver eq $flop || $driver eq "" || ![is_buffer $driver] || [load_count $net] != 1} {
      break
    }
    set input [input_term $driver]
    set net [$input getNet]
    if {[inversions_to $net $flop] % 2 == 0} {
      set cut $input
    }
  }
  if {$cut eq ""} {
    error "scan_restitch: no buffer of its own between [$flop getName] and $port carries QN"
  }
  return $cut
}

# Loads of a flop's output through buffers, with the sense in which each
# sees QN, but for scan inputs and the scan output ports. The rewiring
# must leave them as they are.
proc functional_loads {flop} {
  set loads {}
  set pending [list [list [[$flop findITerm QN] getNet] 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        lappend loads "[$bterm getName] $parity"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [list [[output_term $inst] getNet] [expr {($parity + [is_inverter $inst]) % 2}]]
      } elseif {[[$iterm getMTerm] getName] ne "SI" || ![string match SDF* [[$inst getMaster] getName]]} {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName] $parity"
      }
    }
  }
  return [lsort $loads]
}

proc scan_q_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]__scan_q"]
    $output connect $net
  }
  return $net
}

# Buffers that drive nothing any more go, with their nets, back to the
# first one that still has other loads.
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [driver_inst $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    if {![is_buffer $driver]} {
      if {[string match *__scan_q [$net getName]]} {
        [$driver findITerm QN] disconnect
        odb::dbNet_destroy $net
      }
      return
    }
    set input [[input_term $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# The chains of one clock share its flops again in the walk's order, each
# taking as many as it had, so that a chain covers one part of the tree
# and of the core rather than a strip across many branches.
set new_chains $chains
set shared [dict create]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  dict lappend shared [lindex $chain_clock $chain] $chain
}
dict for {clock members} $shared {
  set flops {}
  foreach chain $members {
    lappend flops {*}[lindex $chains $chain]
  }
  set order [restitch_order $flops]
  set first 0
  foreach chain $members {
    set count [llength [lindex $chains $chain]]
    lset new_chains $chain [move_first_stage_off_end [lrange $order $first [expr {$first + $count - 1}]]]
    incr first $count
  }
}

# Every chain's head net and its tail toward the scan output port are
# found first, then every scan input is freed, and only then are the new
# chains wired, since a flop may move from one chain to another. Nets
# are looked up again by name, since freeing one can remove another.
set heads {}
set tails {}
set loads_before [dict create]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  lappend heads [[[lindex $flops 0] findITerm SI] getNet]
  lappend tails [scan_out_cut [lindex $flops end] "scan_out\[$chain\]"]
  foreach flop $flops {
    dict set loads_before [$flop getName] [functional_loads $flop]
  }
}

set freed {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend freed [[$si getNet] getName]
    $si disconnect
  }
  set tail [lindex $tails $chain]
  lappend freed [[$tail getNet] getName]
  $tail disconnect
}
set head_names [lmap net $heads {$net getName}]
foreach name [lsort -unique $freed] {
  set net [$restitch_block findNet $name]
  if {$net ne "NULL" && $name ni $head_names} {
    remove_dead_buffers $net
  }
}

set old_pairs [dict create]
foreach flops $chains {
  for {set index 1} {$index < [llength $flops]} {incr index} {
    dict set old_pairs "[lindex $flops [expr {$index - 1}]] [lindex $flops $index]" 1
  }
}
set moved_hops 0
for {set chain 0} {$chain < [llength $new_chains]} {incr chain} {
  set order    [lindex $new_chains $chain]
  set previous [lindex $heads $chain]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [scan_q_net $flop]
  }
  [lindex $tails $chain] connect $previous
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {![dict exists $old_pairs "[lindex $order [expr {$index - 1}]] [lindex $order $index]"]} {
      incr moved_hops
    }
  }
}

# Every flop must drive the same logic in the same sense as before.
set changed_loads 0
dict for {name loads} $loads_before {
  if {[functional_loads [$restitch_block findInst $name]] ne $loads} {
    if {$changed_loads == 0} {
      puts "scan_restitch: the loads of $name changed"
    }
    incr changed_loads
  }
}
if {$changed_loads > 0} {
  error "scan_restitch: the rewiring changed the functional loads of $changed_loads flops"
}

# ----------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------

set handle [open $chain_output w]
puts $handle "# Chain, clock and length, then each flop from scan_in to scan_out,"
puts $handle "# named as in the netlist without its escapes. Written by the clock"
puts $handle "# tree stage after the chains were ordered by clock arrival."
puts $handle "# Every flop is an SDFH, whose QN inverts the bit that it shifts."
for {set chain 0} {$chain < [llength $new_chains]} {incr chain} {
  set flops [lindex $new_chains $chain]
  puts $handle "chain $chain [lindex $chain_clock $chain] [llength $flops]"
  foreach flop $flops {
    puts $handle "  [plain_name $flop]"
  }
}
close $handle

puts "scan_restitch: [llength $new_chains] chains in the order of their clock trees, $moved_hops hops changed"
