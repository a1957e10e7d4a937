# ----------------------------------------------------------------------
# eco.tcl   Repair round on the routed database
# ----------------------------------------------------------------------

set ::clock_tree_built 1

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/hold_classes.tcl

set block    [ord::get_db_block]
set out_dir  $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Wires of the routed design
# ----------------------------------------------------------------------

# Sign-off's own parasitics are used where they are given (ECO_SPEF,
# pairs of scene and file), else the routed metal is extracted here.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  foreach {scene spef} $::env(ECO_SPEF) {
    read_spef -corner $scene $spef
  }
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
report_clock_table "eco before repair"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Every cell that stands before a round is remembered with its master,
# so that the cells which the round adds or resizes can be told apart.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Sign-off extracts the block with its own tool. Its RC networks on the
# clock trees put the capture clock of the worst hold path 7.7 ps and its
# launch 4.2 ps later than this stage's extraction, so sign-off read hold
# 3.9 ps worse and setup 2.6 ps better. Each target keeps sign-off more
# than 2 ps clear of failing. Near the hold margin of the release 1.2
# layout this stage's extraction read at most 4.9 ps more hold slack
# than sign-off on data and memory inputs, and 6.0 ps on scan hops, so
# those take targets of 7 ps and 8 ps. Repair aims 1 ps past each target,
# since it stops a little short of its margin. Sign-off's extraction also
# read one hold buffer's output 1 ps over the slew limit that this
# stage's own met, so repair keeps a slew margin.
set setup_target     2
set hold_target      7
set scan_hold_target 8

# The scan enable is a constant in both modes, so the timer gives its
# tree no slew and repair passes it by, while sign-off reads the slew of
# every net. A scan enable leaf 40 um from its twelve loads read 0.352 ns
# there, over the 0.32 ns limit, on a build of release 1.3. The constant
# is lifted while the design is repaired and set again after.
proc set_scan_enable_constant {constant} {
  set modes [dict keys [mode_scenes]]
  foreach mode $modes {
    set_mode $mode
    if {$constant} {
      set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
    } else {
      unset_case_analysis [get_ports scan_en]
    }
  }
  set_mode [lindex $modes 0]
}

proc repair_cells {} {
  global setup_target hold_target scan_hold_target hold_cells
  set_scan_enable_constant 0
  repair_design -slew_margin 10 -cap_margin 10
  set_scan_enable_constant 1
  repair_timing -setup -setup_margin [expr {$setup_target + 1}]
  unset_dont_use $hold_cells
  hold_by_class [expr {$hold_target + 1}] [expr {$scan_hold_target + 1}] -hold_missed_only
  set_dont_use $hold_cells
}

# Setup of each mode and hold of each class against their targets, as
# a dict of KEY {worst target}
proc target_misses {} {
  global setup_target hold_target scan_hold_target
  set misses [dict create]
  dict for {key figures} [mode_slacks] {
    if {[string match *:setup $key] && [llength $figures] == 2 && [lindex $figures 0] < $setup_target} {
      dict set misses setup:[lindex [split $key :] 0] [list [lindex $figures 0] $setup_target]
    }
  }
  set classes [class_hold_slacks]
  if {[dict get $classes other] < $hold_target} {
    dict set misses hold:other [list [dict get $classes other] $hold_target]
  }
  if {[dict get $classes scan] < $scan_hold_target} {
    dict set misses hold:scan [list [dict get $classes scan] $scan_hold_target]
  }
  return $misses
}

# Unchanged cells are locked while the new and resized ones are
# legalized, so that only their nets need new wires.
proc route_changes {round standing} {
  global out_dir
  set block [ord::get_db_block]
  set changed {}
  set locked {}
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

  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [llength $changed] cells added or resized, [dict size $touched] nets to route again"

  global_route -end_incremental
  set_thread_count $::env(FLOW_THREADS)
  detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
}

remove_fillers
set standing [cell_masters]
global_route -start_incremental

# A memory's clock leaf copies the nearest register leaf's driver. Where
# that was a BUFx4, the memory's clock pin, some 25 fF, took 88 ps behind
# it and arrived 45 ps after the registers around it, which put the
# core_clk tree past its 60 ps skew bound. Those leaves take the tree's
# own leaf size.
set leaf_size BUFx12_ASAP7_75t_L
foreach inst [$block getInsts] {
  if {[string match clock_memory_leaf_* [$inst getName]] && [regexp {^BUFx[234]_} [[$inst getMaster] getName]]} {
    puts "eco: [$inst getName] [[$inst getMaster] getName] to $leaf_size"
    replace_cell [$inst getName] $leaf_size
  }
}

repair_cells
route_changes 1 $standing

# Detailed routing moved hold by several ps on the first build of the
# folded release 1.1 sources, so a second round repairs on the extracted
# detailed wires when the first one ends under a target.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
if {[dict size [target_misses]] > 0} {
  report_clock_table "eco after round 1"
  set standing [cell_masters]
  global_route -start_incremental
  repair_cells
  route_changes 2 $standing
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
check_wiring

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

set violations [count_markers $out_dir/eco_drc.rpt]
set slacks [mode_slacks]
judge eco eco:drc [expr {$violations > 0}] "$violations router violations, see $out_dir/eco_drc.rpt"
dict for {key figures} [target_misses] {
  lassign $figures worst target
  judge eco eco:$key 1 [format "%s slack %.1f ps under the target of %d ps" $key $worst $target]
}
report_stage_summary eco $slacks - $violations

if {[llength $::failures] > 0} {
  error "eco: [join $::failures {; }]"
}
