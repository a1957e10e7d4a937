# ----------------------------------------------------------------------
# eco.tcl   Functional ECO on the released routed database
# ----------------------------------------------------------------------

set ::clock_tree_built 1

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl

set db       [ord::get_db]
set block    [ord::get_db_block]
set out_dir  $::env(STAGE_DIR)

source $::env(ECO_PATCH)

file delete -force {*}[glob -nocomplain $out_dir/*_drc*.rpt]

# ----------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------

# The patch names cells as the netlists spell them; the database keeps
# the brackets of escaped names behind a backslash.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain_name [$inst getName]] $inst
}

proc find_instance {name} {
  if {![dict exists $::instances $name]} {
    error "eco: no instance $name in the database"
  }
  return [dict get $::instances $name]
}

# A port's own net feeds its input buffer alone, so the patch reads the
# buffer's output.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net   [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc patch_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      return [dict get $::patch_created $name]
    }
    port {
      return [port_net $name]
    }
    pin {
      set net [[[find_instance $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin drives no net"
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# ----------------------------------------------------------------------
# Routing session
# ----------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# ----------------------------------------------------------------------
# New nets and cells
# ----------------------------------------------------------------------

set patch_created [dict create]
foreach name $patch_nets {
  if {[$block findNet [database_name $name]] ne "NULL"} {
    error "eco: the net $name is in the database already"
  }
  dict set patch_created $name [odb::dbNet_create $block [database_name $name]]
}

set added {}
set patch_pins_of [dict create]
foreach entry $patch_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  if {[dict exists $instances $name]} {
    error "eco: the instance $name is in the database already"
  }
  set inst [odb::dbInst_create $block $master [database_name $name]]
  dict set instances $name $inst
  lappend added $inst
  dict set patch_pins_of $name $pins
}

foreach inst $added {
  foreach {pin reference} [dict get $patch_pins_of [plain_name [$inst getName]]] {
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# ----------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------

set freed {}
foreach entry $patch_pins {
  lassign $entry name pin reference
  set iterm   [[find_instance $name] findITerm $pin]
  set old_net [$iterm getNet]
  set new_net [patch_net $reference]
  $iterm disconnect
  $iterm connect $new_net
  touch $old_net
  touch $new_net
  lappend freed $old_net
}
puts "eco: [llength $added] cells added, [llength $patch_pins] register inputs reconnected"

# ----------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------

# A gate whose outputs drive nothing goes, and so, in turn, may the
# gates in front of it. Registers, clock gates and macros stay.
proc is_logic_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE"
                && ![regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP)} [$master getName]]}]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue [lmap net $freed {$net getName}]
while {[llength $queue] > 0} {
  set net   [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![is_logic_gate $driver]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  set used 0
  foreach pin_net $outputs {
    if {[has_loads $pin_net]} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  lappend removed [plain_name [$driver getName]]
  dict unset instances [plain_name [$driver getName]]
  odb::dbInst_destroy $driver
  foreach pin_net $outputs {
    dict unset touched [$pin_net getName]
    if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
      odb::dbNet_destroy $pin_net
    }
  }
  foreach name $inputs {
    touch [$block findNet $name]
    lappend queue $name
  }
}
puts "eco: [llength $removed] gates swept"

set handle [open $out_dir/swept.txt w]
puts $handle [join [lsort $removed] \n]
close $handle

# ----------------------------------------------------------------------
# Start locations
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the cells it reads from and the
# cells it drives, found by relaxation from the cells that stay.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set moving [dict create]
foreach inst $added {
  dict set moving [$inst getName] $inst
}

set neighbours [dict create]
set anchors {}
foreach inst $added {
  set near {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend near $other_inst
      }
    }
  }
  dict set neighbours [$inst getName] $near
  foreach other $near {
    if {![dict exists $moving [$other getName]]} {
      lappend anchors [center $other]
    }
  }
}

set mean_x 0.0
set mean_y 0.0
foreach point $anchors {
  set mean_x [expr {$mean_x + [lindex $point 0] / [llength $anchors]}]
  set mean_y [expr {$mean_y + [lindex $point 1] / [llength $anchors]}]
}
set place [dict create]
foreach inst $added {
  dict set place [$inst getName] [list $mean_x $mean_y]
}

for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours [$inst getName]] {
      if {[dict exists $moving [$other getName]]} {
        lassign [dict get $place [$other getName]] x y
      } else {
        lassign [center $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

foreach inst $added {
  lassign [dict get $place [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Clocks of the new registers
# ----------------------------------------------------------------------

# A new register takes the clock net of the nearest register of its
# module that the new netlist clocks from the same net. The new
# registers are plain flops outside the scan chains.
foreach entry $patch_clocks {
  lassign $entry name peers
  set flop [find_instance $name]
  lassign [center $flop] x y
  set best ""
  foreach peer $peers {
    lassign [center [find_instance $peer]] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  set clock_net [[[find_instance $best] findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock_net
  touch $clock_net
}

global_connect

# ----------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------

# Cells that stand as they stood are locked while the others are
# legalized, then every net whose pins changed or moved loses its wire
# and is routed again.
proc route_changes {standing label} {
  set block [ord::get_db_block]
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $label, [llength $changed] cells placed, [dict size $::touched] nets to route again"
  global_route -end_incremental
  set ::touched [dict create]
}

proc route_in_detail {drc_file} {
  set_thread_count $::env(FLOW_THREADS)
  detailed_route -output_drc $drc_file -verbose 1
}

set standing [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $moving [$inst getName]]} {
    dict set standing [$inst getName] [[$inst getMaster] getName]
  }
}
route_changes $standing "patch"

# The patch is timed on its global routes ahead of the detailed router.
estimate_parasitics -global_routing
report_clock_table "eco patch at global route"
report_stage_summary "eco patch at global route" [mode_slacks]

route_in_detail $out_dir/patch_drc.rpt

# ----------------------------------------------------------------------
# Timing rounds
# ----------------------------------------------------------------------

# The targets are those of the release's ECO round, which cover the
# difference between this stage's extraction and sign-off's. Repair
# moves no standing cell, so that the placement stays frozen.
set setup_target 2
set hold_target  8

proc missed_targets {slacks} {
  set missed {}
  dict for {key figures} $slacks {
    lassign [split $key :] mode check
    set target [expr {$check eq "setup" ? $::setup_target : $::hold_target}]
    if {[llength $figures] == 2 && [lindex $figures 0] < $target} {
      lappend missed [list $mode $check $target {*}$figures]
    }
  }
  return $missed
}

# Repair aims 1 ps past each target, and the routed wires of its cells
# can still take a few ps of that back, so it runs again on what the
# router left, three rounds at most.
set drc_file $out_dir/patch_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_clock_table "eco round $round"
  if {[llength [missed_targets [mode_slacks]]] == 0} {
    break
  }

  set standing [dict create]
  foreach inst [$block getInsts] {
    dict set standing [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin [expr {$setup_target + 1}] {*}$::env(ECO_SETUP_REPAIR)
  repair_timing -hold -hold_margin [expr {$hold_target + 1}] {*}$::env(ECO_HOLD_REPAIR)
  route_changes $standing "timing round $round"

  set drc_file $out_dir/eco_drc_$round.rpt
  route_in_detail $drc_file
}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

set fill_cells {}
foreach flavour {L R SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db  $out_dir/eco.odb
write_def $out_dir/eco.def
write_netlist $out_dir/eco.v

# ----------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_design_figures eco
report_clock_table eco
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set violations [count_markers $drc_file]
set slacks [mode_slacks]
judge eco eco:drc [expr {$violations > 0}] "$violations router violations, see $drc_file"
foreach miss [missed_targets $slacks] {
  lassign $miss mode check target worst total
  judge eco eco:$check:$mode 1 [format "%s slack of mode %s %.1f ps under the target of %d ps, TNS %.1f ps" \
    $check $mode $worst $target $total]
}
report_stage_summary eco $slacks - $violations

if {[llength $::failures] > 0} {
  error "eco: [join $::failures {; }]"
}
