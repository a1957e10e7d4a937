# ----------------------------------------------------------------------
# utilization.tcl   Core utilization of the placed design
# ----------------------------------------------------------------------

# The core was sized for 63% from the first synthesis. Swapping every
# flop for its scan twin adds a quarter to each flop (0.29 to 0.36 um2
# at x1), about 3 points of this core, and the clock trees, hold and
# repair buffers need room beside it. Release 1.3 bounds the core at
# 68.5% with its spare cells and the standard cells without them at
# 20,800 um2, which leaves the spare cells' area to the hold buffers
# that it recovers (the plan, section 8).
set start_utilization 63.0
set utilization_bound 68.5
set cell_area_bound   20800.0

if {[catch {source [file join [file dirname [info script]] layout_load.tcl]} message]} {
  puts "utilization: cannot load the design: $message"
  puts "UTILIZATION FAIL"
  exit 1
}

# ----------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------

# Cells, taps and macros count; fillers and antenna diodes do not.
set block  [ord::get_db_block]
set groups [dict create macros 0.0 registers 0.0 cells 0.0 spares 0.0 taps 0.0]
set counts [dict create macros 0 registers 0 cells 0 spares 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  if {[$master isBlock]} {
    set group macros
  } elseif {[string match spare_* [$inst getName]]} {
    set group spares
  } elseif {$type eq "CORE_WELLTAP"} {
    set group taps
  } elseif {[$master isSequential]} {
    set group registers
  } else {
    set group cells
  }
  dict set groups $group [expr {[dict get $groups $group] + [microns_squared $master]}]
  dict incr counts $group
}

set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used      [tcl::mathop::+ {*}[dict values $groups]]
set percent   [expr {100.0 * $used / $core_area}]

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

puts ""
puts [format "Utilization of %s (start %.0f%%, bound %.0f%%)" [file tail $::env(STAGE_INPUT)] $start_utilization $utilization_bound]
puts [format "%-9s %8s %11s %7s" group count "area um2" "of core"]
dict for {group group_area} $groups {
  puts [format "%-9s %8d %11.1f %6.1f%%" $group [dict get $counts $group] $group_area [expr {100.0 * $group_area / $core_area}]]
}
puts [format "%-9s %8s %11.1f %6.1f%%" used "" $used $percent]
puts [format "%-9s %8s %11.1f" core "" $core_area]
puts [format "growth since the start: %+.1f points" [expr {$percent - $start_utilization}]]
set cell_area [expr {[dict get $groups registers] + [dict get $groups cells]}]
puts [format "standard cells without spares: %.1f um2 (bound %.0f um2)" $cell_area $cell_area_bound]

# A bound that the release misses after its attempts stands in the
# sign-off pending list as utilization:core or utilization:cells, with
# its reason. The failing cases read no such list.
set pending_path [file join [file dirname [file normalize [info script]]] .. signoff pending]

proc pending_reason {key} {
  set path $::pending_path
  if {[info exists ::env(CHECK_IGNORE_PENDING)] || ![file exists $path]} {
    return ""
  }
  set handle [open $path]
  set rows [split [read $handle] \n]
  close $handle
  foreach row $rows {
    if {[regexp {^\s*(\S+)\s+(.*)$} $row -> pattern reason] && ![string match #* $pattern] && [string match $pattern $key]} {
      return $reason
    }
  }
  return ""
}

set failed {}
set misses [list utilization:core [expr {$percent > $utilization_bound}] \
  [format "%.1f%% over the bound of %.1f%%" $percent $utilization_bound] \
  utilization:cells [expr {$cell_area > $cell_area_bound}] \
  [format "standard cells %.1f um2 over the bound of %.0f um2" $cell_area $cell_area_bound]]
foreach {key missed message} $misses {
  if {!$missed} {
    continue
  }
  set reason [pending_reason $key]
  if {$reason ne ""} {
    puts "$message, pending ($key: $reason)"
  } else {
    lappend failed $message
  }
}
if {[llength $failed] > 0} {
  puts "UTILIZATION FAIL ([join $failed {, }])"
  exit 1
}
puts [format "UTILIZATION PASS (%.1f%%, standard cells %.1f um2)" $percent $cell_area]
exit 0
