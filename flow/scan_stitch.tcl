# ----------------------------------------------------------------------
# scan_stitch.tcl   Scan chains by clock and location, scan_en tree
# ----------------------------------------------------------------------

set scan_block   [ord::get_db_block]
set scan_db      [ord::get_db]

# ----------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and
# clock gates; empty when the trace meets any other cell.
proc clock_port_behind {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Instance names as the netlist spells them, without the escapes of
# the database
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}
foreach clock $scan_clocks {
  set domain($clock) {}
}

set untraced {}
foreach inst [$scan_block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port_behind [$inst findITerm CLK]]
  if {![info exists domain($clock)]} {
    lappend untraced "[$inst getName] ($clock)"
    continue
  }
  lassign [center $inst] x y
  lappend domain($clock) [list $inst $x $y]
}
if {[llength $untraced] > 0} {
  error "scan_stitch: [llength $untraced] flops on no known clock, first [lindex $untraced 0]"
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# A chain runs south down the western half of its flops and back north
# up the eastern half. This first order only sets each chain's clock and
# length; the clock tree stage orders the chains again by their trees.
proc snake {flops} {
  set by_x   [lsort -integer -index 1 $flops]
  set half   [expr {[llength $by_x] / 2}]
  set down   [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up     [lsort -integer -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $down $up] {lindex $entry 0}]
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
    error "scan_stitch: a chain holds first stages only"
  }
  if {$index != $last} {
    set keep  [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keep
  }
  return $chain
}

# Sixteen core chains in strips from west to east, equal to one flop.
set core_chains  16
set core_flops   [lsort -integer -index 1 $domain(core_clk)]
set core_count   [llength $core_flops]
set chains       {}
set chain_clock  {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {($chain * $core_count) / $core_chains}]
  set last  [expr {(($chain + 1) * $core_count) / $core_chains - 1}]
  lappend chains [snake [lrange $core_flops $first $last]]
  lappend chain_clock core_clk
}

# One chain on each lane clock and one on the transmit clock
foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  if {[llength $domain($clock)] == 0} {
    error "scan_stitch: no flops on $clock"
  }
  lappend chains [snake $domain($clock)]
  lappend chain_clock $clock
}

set chains [lmap chain $chains {move_first_stage_off_end $chain}]

# ----------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------

# The RTL ties every scan output low through a buffer. The buffers go,
# and the tie cell too once nothing else uses it.
proc free_scan_output {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst   [[lindex [$net getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {[regexp {^TIE} $master]} {
      set next "NULL"
    } else {
      break
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]__scan_q"]
    $output connect $net
  }
  return $net
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set scan_input  [$scan_block findBTerm "scan_in\[$chain\]"]
  set scan_output [$scan_block findBTerm "scan_out\[$chain\]"]
  if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set previous [$scan_input getNet]
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  free_scan_output $scan_output
  $scan_output connect $previous
}

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

# Loads are split in halves along the longer side of their spread until
# each group fits one buffer; the buffers then form the loads of the
# next level, up to a single root at the port.
proc split_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

set enable_net    [$scan_block findNet scan_en]
set enable_buffer [$scan_db findMaster BUFx4_ASAP7_75t_R]
set leaf_fanout   32
set tree_fanout   12

set loads {}
foreach iterm [$enable_net getITerms] {
  lassign [center [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
}
set enable_loads [llength $loads]

set level 0
set enable_buffers 0
set fanout $leaf_fanout
while {[llength $loads] > $tree_fanout} {
  set next_loads {}
  set index 0
  foreach group [split_groups $loads $fanout] {
    set name   "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $scan_block $enable_buffer $name]
    set net    [odb::dbNet_create $scan_block "${name}_out"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $enable_net
    lappend next_loads [list [$buffer findITerm A] $x $y]
    incr index
    incr enable_buffers
  }
  set loads $next_loads
  set fanout $tree_fanout
  incr level
}

# ----------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------

set chain_file [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $chain_file "# Chain, clock and length, then each flop from scan_in to scan_out,"
puts $chain_file "# named as in the netlist without its escapes."
puts $chain_file "# Every flop is an SDFH, whose QN inverts the bit that it shifts."
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  puts $chain_file "chain $chain [lindex $chain_clock $chain] [llength $flops]"
  foreach flop $flops {
    puts $chain_file "  [plain_name $flop]"
  }
}
close $chain_file

puts "scan_stitch: [llength $chains] chains, $enable_loads scan_en loads under $enable_buffers buffers in $level levels"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  puts [format "  chain %2d  %-9s %5d flops" $chain [lindex $chain_clock $chain] [llength [lindex $chains $chain]]]
}
