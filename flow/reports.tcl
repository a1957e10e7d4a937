# ----------------------------------------------------------------------
# reports.tcl   Timing and clock figures of a stage by clock
# ----------------------------------------------------------------------

set report_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}

# Worst slack and total negative slack of the paths captured by one
# clock, in ps; an empty group reads as no paths.
proc clock_slack {clock corner delay} {
  set worst ""
  set total 0.0
  foreach end [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $end slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set paths [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay -group_path_count 1]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  }
  return [list $worst $total]
}

proc format_slack {value} {
  if {[string is double -strict $value]} {
    return [format "%9.1f" $value]
  }
  return [format "%9s" $value]
}

proc has_scene {name} {
  return [expr {$name in [lmap scene [sta::scenes] {$scene name}]}]
}

# Setup and hold of the functional mode at both corners, and hold of
# the shift mode where its scenes are loaded
proc report_clock_table {stage} {
  global report_clocks
  set shift [has_scene shift_fast]
  puts ""
  puts "$stage: slack by clock (ps)"
  puts [format "  %-9s %9s %11s %9s %9s %9s %11s%s" clock "WNS ss" "TNS ss" "hold ss" "WNS ff" "hold ff" "TNS hold ff" \
    [expr {$shift ? [format " %9s %9s" "shift ss" "shift ff"] : ""}]]
  foreach clock $report_clocks {
    lassign [clock_slack $clock slow max] setup_slow tns_slow
    lassign [clock_slack $clock slow min] hold_slow -
    lassign [clock_slack $clock fast max] setup_fast -
    lassign [clock_slack $clock fast min] hold_fast tns_hold_fast
    set shift_columns ""
    if {$shift} {
      lassign [clock_slack $clock shift_slow min] shift_slow -
      lassign [clock_slack $clock shift_fast min] shift_fast -
      set shift_columns " [format_slack $shift_slow] [format_slack $shift_fast]"
    }
    puts [format "  %-9s %s %11.0f %s %s %s %11.1f%s" $clock \
      [format_slack $setup_slow] $tns_slow [format_slack $hold_slow] \
      [format_slack $setup_fast] [format_slack $hold_fast] $tns_hold_fast $shift_columns]
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Clock arrival at the rising-edge registers of each clock, early and
# late with derates, apart from the memories and clock gates, which the
# tree does not balance; the memories' own range follows.
proc clock_arrivals {clock corner} {
  set registers {}
  set memories {}
  set head "($clock ^) r "
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    set cell [get_property [$pin instance] ref_name]
    if {[string match SDF* $cell]} {
      lappend registers [list $early $late]
    } elseif {[get_property [$pin instance] is_memory]} {
      lappend memories [list $early $late]
    }
  }
  return [list $registers $memories]
}

proc arrival_range {arrivals} {
  if {[llength $arrivals] == 0} {
    return {- - -}
  }
  set early [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 0}]]
  set late  [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  return [list [format %.1f $early] [format %.1f $late] [format %.1f [expr {$late - $early}]]]
}

proc report_tree_table {stage} {
  global report_clocks
  puts ""
  puts "$stage: clock arrival at registers and memories (ps, derated)"
  puts [format "  %-9s %-5s %6s %8s %8s %7s %9s %8s" clock corner sinks early late spread "mem early" "mem late"]
  foreach clock $report_clocks {
    foreach corner {slow fast} {
      lassign [clock_arrivals $clock $corner] registers memories
      lassign [arrival_range $registers] early late spread
      lassign [arrival_range $memories] memory_early memory_late -
      puts [format "  %-9s %-5s %6d %8s %8s %7s %9s %8s" $clock $corner [llength $registers] \
        $early $late $spread $memory_early $memory_late]
    }
  }
  foreach clock $report_clocks {
    report_clock_skew -clocks $clock -digits 1
  }
}

# Cells without fill, decap and taps, their area and their flavours
proc report_design_figures {stage} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set flavours [dict create L 0 R 0 SL 0]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  puts [format "%s: %d cells, %.0f um2 of cells" $stage $cells $area]
  dict for {flavour count} $flavours {
    puts [format "%s: cells %-2s %7d  %5.1f%%" $stage $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  report_design_area
}

# ----------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------

# Markers in a congestion or router report
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}

# Worst and total negative slack over a set of scenes, in ps
proc scene_slack {scenes delay} {
  set worst ""
  set total 0.0
  foreach end [find_timing_paths -scenes $scenes -path_delay $delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $end slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    foreach end [find_timing_paths -scenes $scenes -path_delay $delay -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    return {}
  }
  return [list $worst $total]
}

# Scenes of each loaded mode
proc mode_scenes {} {
  set modes [dict create]
  foreach name [lmap scene [sta::scenes] {$scene name}] {
    dict lappend modes [expr {[string match shift_* $name] ? "shift" : "func"}] $name
  }
  return $modes
}

# Setup and hold of every loaded mode as a dict of
# MODE:setup and MODE:hold, each {worst total} in ps
proc mode_slacks {} {
  set slacks [dict create]
  dict for {mode scenes} [mode_scenes] {
    dict set slacks $mode:setup [scene_slack $scenes max]
    dict set slacks $mode:hold  [scene_slack $scenes min]
  }
  return $slacks
}

proc format_wns_tns {figures} {
  if {[llength $figures] != 2} {
    return "-"
  }
  return [format "%.1f/%.1f" {*}$figures]
}

# One line for the stage: logic cells, utilization of the core by all
# but fill, WNS/TNS of setup and hold of each mode (ps), global-route
# overflow and router violations. Figures not known at the stage are
# given as "-".
proc report_stage_summary {stage {slacks ""} {overflow "-"} {violations "-"}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set used  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isBlock] && $type ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]

  set timing {}
  foreach mode {func shift} {
    if {[dict exists $slacks $mode:setup]} {
      lappend timing [format "%s setup %s hold %s" $mode \
        [format_wns_tns [dict get $slacks $mode:setup]] [format_wns_tns [dict get $slacks $mode:hold]]]
    } else {
      lappend timing "$mode setup - hold -"
    }
  }
  puts [format "summary %s: cells %d, utilization %.1f%%, %s, overflow %s, drc %s" \
    $stage $cells $utilization [join $timing ", "] $overflow $violations]
}

# ----------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------

# A stage fails on overflow, router violations or negative slack unless
# the item's key stands in the sign-off pending list (rows of KEY and
# reason): route:overflow, route:drc, eco:drc, eco:setup:MODE,
# eco:hold:other or eco:hold:scan. A missing list holds nothing.
set ::pending_file [file join [file dirname $::env(FLOW_DIR)] signoff pending]
set ::failures {}

proc pending_reason {key} {
  set pending_file $::pending_file
  if {![file exists $pending_file]} {
    return ""
  }
  set rows [open $pending_file]
  set lines [split [read $rows] "\n"]
  close $rows
  foreach line $lines {
    if {[regexp {^\s*(\S+)\s*(.*)$} $line -> pattern reason] && ![string match #* $pattern]
        && [string match $pattern $key]} {
      return [expr {$reason eq "" ? "listed" : $reason}]
    }
  }
  return ""
}

# A failure that is listed is reported and passed; the others are
# gathered and stop the stage once its outputs are written.
proc judge {stage key failed message} {
  if {!$failed} {
    return
  }
  set reason [pending_reason $key]
  if {$reason ne ""} {
    puts "$stage: $message, pending ($key: $reason)"
  } else {
    puts "$stage: $message"
    lappend ::failures $message
  }
}
