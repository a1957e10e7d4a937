# ----------------------------------------------------------------------
# utilization.tcl   Core utilization of the placed design
# ----------------------------------------------------------------------

# The core was sized for 63% from the first synthesis, and no growth
# beyond that is documented. Swapping every flop for its scan twin adds
# a quarter to each flop (0.29 to 0.36 um2 at x1), about 3 points of
# this core, and the clock trees, hold and repair buffers need room
# beside it. The bound of 70% allows 7 points for both, and keeps 30%
# of the core for the router.
set start_utilization 63.0
set utilization_bound 70.0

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
set groups [dict create macros 0.0 registers 0.0 cells 0.0 taps 0.0]
set counts [dict create macros 0 registers 0 cells 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  if {[$master isBlock]} {
    set group macros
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

if {$percent > $utilization_bound} {
  puts [format "UTILIZATION FAIL (%.1f%%)" $percent]
  exit 1
}
puts [format "UTILIZATION PASS (%.1f%%)" $percent]
exit 0
