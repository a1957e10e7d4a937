# ----------------------------------------------------------------------
# cts.tcl   Clock trees, timing and hold repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/hold_classes.tcl

set block    [ord::get_db_block]
set out_dir  $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would put the memories on a macro tree of their own,
# clocked well ahead of the registers. Their clocks are taken off before
# the tree and joined to leaf nets of the register tree after. A memory
# whose clock pin is the only load of its own clock gate is taken off at
# the gate's clock input, and the gate then stands in for its leaf
# buffer.
proc memory_gate {net} {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver ne "" && $loads == 1 && [string match ICG* [[$driver getMaster] getName]]} {
    return $driver
  }
  return ""
}

set memory_clocks {}
set memory_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gate [memory_gate $net]
    if {$gate ne ""} {
      set gate_clock [$gate findITerm CLK]
      lappend memory_clocks [list $gate_clock [$gate_clock getNet] $iterm $gate]
      $gate_clock disconnect
      incr memory_gates
    } else {
      lappend memory_clocks [list $iterm $net $iterm ""]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $memory_clocks] memory clocks taken off, $memory_gates of them at their clock gate"

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# core_clk enters at the north centre and spans the core; the lane and
# transmit clocks enter at the south beside their registers. The skew
# bound keeps the builder from trading skew for slack. At 40 ps it left
# 33.8 ps in the core_clk tree of release 1.2, which routing widened to
# 41 ps between the north output registers and the mean of the port
# registers, over sign-off's 5% of the period (33.9 ps). At 25 ps with
# BUFx12 as the largest tree buffer, the tree reached 381 ps, over the
# 380 ps insertion bound; BUFx16f in the tree brings it to 364 ps.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_buffer  BUFx16f_ASAP7_75t_L
set max_skew     25

clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer -max_skew $max_skew

# A clock of a few registers can be left without a tree; one buffer at
# its port gives it a tree that sign-off accepts.
foreach clock $report_clocks {
  set net [[$block findBTerm $clock] getNet]
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      incr unbuffered
    }
  }
  if {$unbuffered > 0} {
    insert_buffer -net [$net getName] -buffer_cell BUFx8_ASAP7_75t_L \
      -buffer_name ${clock}_root -net_name ${clock}_root_net
    puts "cts: $clock had $unbuffered loads on its port net, buffer added"
  }
}

# ----------------------------------------------------------------------
# Memory clock pins onto the register tree
# ----------------------------------------------------------------------

# Each memory clock gets a leaf of its own on the input net of the
# nearest register leaf's driver, so that it is clocked at the depth of
# the registers around it. An ungated clock pin gets a copy of that
# driver. Leaves are searched under the memory's old clock net, through
# tree buffers and not through clock gates.
proc leaf_drivers_under {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set has_register 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDF* $master]} {
        set has_register 1
      }
    }
    if {$has_register} {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

# A memory's own clock gate is its leaf, beside the memory's clock pin.
# ICGx8DC delays the memory's pin by 35 ps at SS, against 43 ps for the
# BUFx12 leaves of the registers. ICGx4, at 56 ps, left the memories
# the latest sinks of core_clk, and 51 ps of its 60 ps skew bound.
set memory_leaf 0
set leaf_gate ICGx8DC_ASAP7_75t_L
foreach entry $memory_clocks {
  lassign $entry iterm old_net pin gate
  lassign [$pin getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 0
  foreach driver [leaf_drivers_under $old_net] {
    set box [$driver getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under [$old_net getName] for [[$pin getInst] getName], whose clock net has [llength [$old_net getITerms]] pins"
  }
  if {$gate ne ""} {
    $gate swapMaster [[ord::get_db] findMaster $leaf_gate]
    $iterm connect [[$best findITerm A] getNet]
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    continue
  }
  set leaf [odb::dbInst_create $block [$best getMaster] "clock_memory_leaf_$memory_leaf"]
  set leaf_net [odb::dbNet_create $block "clock_memory_leaf_${memory_leaf}_net"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect [[$best findITerm A] getNet]
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $leaf setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $leaf setPlacementStatus PLACED
  incr memory_leaf
}
detailed_placement

# ----------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------

# Port budgets count from the mean register clock arrival once the tree
# exists, so the constraints are read again, with the shift mode.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement

report_tree_table cts
report_clock_table "cts before repair"

# ----------------------------------------------------------------------
# Scan chains in order of clock arrival
# ----------------------------------------------------------------------

set chain_input   [file dirname $::env(STAGE_INPUT)]/scan_chains.txt
source $::env(FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------

# Hold margins by class of path, on the placement estimate. The repair
# round pads on extracted wires what the estimate misses, so a margin
# here sets how much is padded before routing rather than after. Data
# and memory paths take 8 ps. Scan hops take 4 ps: in the order of the
# clock trees nearly every hop lies within one leaf, where the estimate
# read at most 2.6 ps more than sign-off on the release 1.2 layout. Ends
# that meet their margin get no further padding.
set hold_margin      8
set scan_hold_margin 4

# Repair weighs the area of each step against the slack it gains. At
# its default weight it stopped with the resequencer's entry compare
# 74 ps short and 16,900 um2 of the rows free, judging further steps not
# worth their area. Slack matters more here than the free area, so area
# is weighted at the low end of what the repair suggests for such a
# block.
set_opt_config -area_per_period 10

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup

# The repair leaves out its closing steps when it ends more than 8% of
# the period short. A build of release 1.3 stopped so at -60 ps, and a
# second call from its own result took it to -35 ps.
set setup_worst [lindex [dict get [mode_slacks] func:setup] 0]
puts [format "cts: setup after the first repair %.1f ps" $setup_worst]
if {$setup_worst < -0.04 * 677.9} {
  repair_timing -setup
}
unset_dont_use $hold_cells
hold_by_class $hold_margin $scan_hold_margin -hold_missed_only
set_dont_use $hold_cells

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_design_figures cts
report_tree_table cts
report_clock_table cts
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db  $out_dir/cts.odb
write_def $out_dir/cts.def
write_netlist $out_dir/cts.v

report_stage_summary cts [mode_slacks]
