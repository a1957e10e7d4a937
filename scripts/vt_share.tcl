# ----------------------------------------------------------------------
# vt_share.tcl   Share of SLVT cells among the standard cells
# ----------------------------------------------------------------------

set slvt_bound 28.0

if {[catch {source [file join [file dirname [info script]] layout_load.tcl]} message]} {
  puts "vt_share: cannot load the design: $message"
  puts "VT SHARE FAIL"
  exit 1
}

# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------

# Macros, taps and fillers are no standard cells of the logic.
set counts  [dict create L 0 R 0 SL 0 other 0]
set areas   [dict create L 0.0 R 0.0 SL 0.0 other 0.0]
set cells   0
set area    0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    set flavour other
  }
  set cell_area [microns_squared $master]
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + $cell_area}]
  incr cells
  set area [expr {$area + $cell_area}]
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set names [dict create L LVT R RVT SL SLVT other other]
puts ""
puts "Threshold flavours of [file tail $::env(STAGE_INPUT)] (SLVT within $slvt_bound% of cells)"
puts [format "%-6s %8s %7s %11s %7s" flavour cells share "area um2" share]
dict for {flavour count} $counts {
  set flavour_area [dict get $areas $flavour]
  puts [format "%-6s %8d %6.1f%% %11.1f %6.1f%%" [dict get $names $flavour] $count \
    [expr {100.0 * $count / max($cells, 1)}] $flavour_area [expr {100.0 * $flavour_area / max($area, 1e-9)}]]
}
puts [format "%-6s %8d %7s %11.1f" total $cells "" $area]

set share [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
if {$cells == 0 || $share > $slvt_bound || [dict get $counts other] > 0} {
  puts [format "VT SHARE FAIL (SLVT %.1f%%, %d cells of no flavour)" $share [dict get $counts other]]
  exit 1
}
puts [format "VT SHARE PASS (SLVT %.1f%%)" $share]
exit 0
