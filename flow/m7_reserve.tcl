# ----------------------------------------------------------------------
# m7_reserve.tcl   M7 bands kept free for the top level
# ----------------------------------------------------------------------

# The switch core's buses cross the block north to south on M7, which is
# vertical. Over the payload macro columns the block's own wires hardly
# use M7, while the channels between the columns and the spine need all
# of it, so the top level's third of the tracks lies in one band over
# each of the eight columns. Each band stops short of the column's pin
# edge, where the channel's wires climb, and of the cell_out_data pin
# field above the channel. A routing obstruction over the whole die
# height keeps the block's signals and supply straps out of each band.

set reserve_layer   [[[ord::get_db] getTech] findLayer M7]
set reserve_grid    [$block findTrackGrid $reserve_layer]
set reserve_origin  [lindex [$reserve_grid getGridX] 0]
set reserve_pitch   [expr {[lindex [$reserve_grid getGridX] 1] - $reserve_origin}]
set reserve_half    [expr {[$reserve_layer getWidth] / 2}]

# Margins from the column's pin edge and from its back edge
set pin_margin      2.0
set back_margin     0.4

set columns [dict create]
foreach inst [macros_of fakeram_256x128] {
  set box [$inst getBBox]
  dict set columns [$box xMin] [list [$box xMin] [$box xMax] [$inst getOrient]]
}

set reserve_bands {}
foreach key [lsort -integer [dict keys $columns]] {
  lassign [dict get $columns $key] column_lx column_ux orientation
  if {$orientation eq "MY"} {
    set band_lx [expr {$column_lx + int(round($back_margin * $dbu))}]
    set band_ux [expr {$column_ux - int(round($pin_margin * $dbu))}]
  } else {
    set band_lx [expr {$column_lx + int(round($pin_margin * $dbu))}]
    set band_ux [expr {$column_ux - int(round($back_margin * $dbu))}]
  }

  # Whole tracks inside the band; the obstruction covers their wires
  # exactly, so the tracks beside a band stay usable.
  set first [expr {($band_lx - $reserve_origin + $reserve_pitch - 1) / $reserve_pitch}]
  set last  [expr {($band_ux - $reserve_origin) / $reserve_pitch}]
  set track_lx [expr {$reserve_origin + $first * $reserve_pitch - $reserve_half}]
  set track_ux [expr {$reserve_origin + $last * $reserve_pitch + $reserve_half}]

  odb::dbObstruction_create $block $reserve_layer $track_lx [$die yMin] $track_ux [$die yMax]
  lappend reserve_bands [list $first $last]
}

set reserved_tracks 0
foreach band $reserve_bands {
  incr reserved_tracks [expr {[lindex $band 1] - [lindex $band 0] + 1}]
}
set all_tracks [expr {([$die xMax] - $reserve_origin - $reserve_half) / $reserve_pitch + 1}]
puts [format "m7_reserve: %d bands, %d of %d M7 tracks (%.1f%%)" \
  [llength $reserve_bands] $reserved_tracks $all_tracks [expr {100.0 * $reserved_tracks / $all_tracks}]]

if {$reserved_tracks * 3 < $all_tracks} {
  error "m7_reserve: the bands hold less than a third of the M7 tracks"
}
