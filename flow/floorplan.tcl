# ----------------------------------------------------------------------
# floorplan.tcl   Outline, macros, pins, taps and power grid
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set out_dir  $::env(STAGE_DIR)

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------

# The die was sized once, from the synthesis at RTL freeze, for 63%
# utilization at 1.6:1. A netlist change moves utilization and never the
# outline, so the figures are written out here.
set die_width    335.34
set die_height   210.6
set core_margin  1.08

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width   [microns [$site getWidth]]
set row_height   [microns [$site getHeight]]

set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
set rows  [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
if {abs($sites * $site_width + 2 * $core_margin - $die_width) > 1e-6 ||
    abs($rows * $row_height + 2 * $core_margin - $die_height) > 1e-6} {
  error "floorplan: the outline $die_width x $die_height um is not a whole number of rows and sites"
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks

set core     [$block getCoreArea]
set core_lx  [microns [$core xMin]]
set core_ly  [microns [$core yMin]]
set core_ux  [microns [$core xMax]]
set core_uy  [microns [$core yMax]]
set die      [$block getDieArea]
set die_uy   [microns [$die yMax]]
set center_x [expr {($core_lx + $core_ux) / 2.0}]
set center_y [expr {($core_ly + $core_uy) / 2.0}]

set start_utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %d rows of %d sites, %.1f%% used" \
  $cell_area $macro_area [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $rows $sites $start_utilization]

# ----------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------

# Bank and slice numbers come from the generate indexes in the instance
# path (g_bank[2].g_slice[1] or bank2 ... slice1).
proc name_index {name key} {
  if {[regexp -nocase "${key}\[^0-9\]*(\[0-9\]+)" $name -> index]} {
    return $index
  }
  return -1
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The clock port behind a macro pin, read through the net's top-level
# terms, past the memory's own clock gate where it has one.
proc clock_port_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm CLK] getNet]
      break
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return [$net getName]
}

set payload   [macros_of fakeram_256x128]
set headers   [macros_of fakeram_256x64]
set regfiles  [macros_of fakeregfile_64x64]
set sequence  [macros_of fakeram7_64x21]

if {[llength $payload] != 16 || [llength $headers] != 4 || [llength $regfiles] != 6 || [llength $sequence] != 1} {
  error "floorplan: expected 16 + 4 + 6 + 1 macros, found [llength $payload] + [llength $headers] + [llength $regfiles] + [llength $sequence]"
}

# Stacked macros stand two halos apart. Pins at the corners where two
# memories touched had no legal access, and the router left spacing
# faults there.
set halo       1.08
set macro_gap  [expr {2 * $halo}]

# Macros are placed exactly, with y moved up (or down) to the nearest
# place where their M4 pins sit on the block's M4 tracks, so a macro
# meant to be flush with an edge never leaves the core.
set m4_grid   [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_y      [lrange [$m4_grid getGridY] 0 1]
set m4_origin [lindex $m4_y 0]
set m4_step   [expr {[lindex $m4_y 1] - [lindex $m4_y 0]}]

proc place_at {inst x y orientation {snap up}} {
  global m4_origin m4_step
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_y 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  set y_dbu [expr {int(round($y * $dbu))}]
  set offset [expr {($y_dbu + $pin_y - $m4_origin) % $m4_step}]
  if {$offset != 0} {
    set y_dbu [expr {$snap eq "up" ? $y_dbu + $m4_step - $offset : $y_dbu - $offset}]
  }
  place_macro -macro_name [$inst getName] -location [list $x [expr {double($y_dbu) / $dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Reorder payload: two wings on the south edge
# ----------------------------------------------------------------------

# Each 128-bit slice is a column A (banks 0 and 1, mirrored so that
# its pins face the channel), a channel, and a column B (banks 2 and 3).
# Slices 0 and 1 form the west wing, 2 and 3 the east wing.
set ram_width     [microns [[[lindex $payload 0] getMaster] getWidth]]
set ram_height    [microns [[[lindex $payload 0] getMaster] getHeight]]
set channel       12.0
set slice_width   [expr {2 * $ram_width + $channel}]
set wing_width    [expr {2 * $slice_width}]
set wing_top      [expr {$core_ly + 2 * $ram_height + $macro_gap}]
set spine_lx      [expr {$core_lx + $wing_width}]
set spine_ux      [expr {$core_ux - $wing_width}]

if {$wing_top + 20.0 > $core_uy || $spine_ux - $spine_lx < 60.0} {
  error "floorplan: core too small for the wings (top $wing_top of $core_uy, spine [expr {$spine_ux - $spine_lx}] um)"
}

set channel_center {}
foreach slice {0 1 2 3} {
  if {$slice < 2} {
    lappend channel_center [expr {$core_lx + $slice * $slice_width + $ram_width + $channel / 2.0}]
  } else {
    lappend channel_center [expr {$spine_ux + ($slice - 2) * $slice_width + $ram_width + $channel / 2.0}]
  }
}

set index 0
foreach inst $payload {
  set bank  [name_index [$inst getName] bank]
  set slice [name_index [$inst getName] slice]
  if {$bank < 0 || $slice < 0} {
    set bank  [expr {$index / 4}]
    set slice [expr {$index % 4}]
  }
  incr index
  set slice_x [expr {[lindex $channel_center $slice] - $channel / 2.0 - $ram_width}]
  set y [expr {$core_ly + ($bank % 2) * ($ram_height + $macro_gap)}]
  if {$bank < 2} {
    place_at $inst $slice_x $y MY
  } else {
    place_at $inst [expr {$slice_x + $ram_width + $channel}] $y R0
  }
}

# ----------------------------------------------------------------------
# Reorder headers: one A, channel, B block at mid-height in the spine
# ----------------------------------------------------------------------

set header_width  [microns [[[lindex $headers 0] getMaster] getWidth]]
set header_height [microns [[[lindex $headers 0] getMaster] getHeight]]
set header_lx     [expr {$center_x - $header_width - $channel / 2.0}]
set header_ly     [expr {$center_y - $header_height - $macro_gap / 2.0}]
set header_ux     [expr {$center_x + $header_width + $channel / 2.0}]

set index 0
foreach inst $headers {
  set bank [name_index [$inst getName] bank]
  if {$bank < 0} {
    set bank $index
  }
  incr index
  set y [expr {$header_ly + ($bank % 2) * ($header_height + $macro_gap)}]
  if {$bank < 2} {
    place_at $inst $header_lx $y MY
  } else {
    place_at $inst [expr {$center_x + $channel / 2.0}] $y R0
  }
}

# ----------------------------------------------------------------------
# Register files: lane buffers by their write clock, counters
# ----------------------------------------------------------------------

# A buffer written by rx_clkN belongs to lane N. Lanes 0 and 3 stand
# against the wings and lanes 1 and 2 back to back at the centre, each
# link's pair facing its deskew logic. The row strip below them keeps
# the lane input registers and is wide enough for taps.
set file_width   [microns [[[lindex $regfiles 0] getMaster] getWidth]]
set file_height  [microns [[[lindex $regfiles 0] getMaster] getHeight]]
set lane_strip   15.12
set lane_x [list $spine_lx [expr {$center_x - $file_width}] $center_x [expr {$spine_ux - $file_width}]]
set lane_orientation {MY R0 MY R0}

set counters {}
foreach inst $regfiles {
  set clock [clock_port_of $inst wclk]
  if {[regexp {^rx_clk([0-3])$} $clock -> lane]} {
    place_at $inst [lindex $lane_x $lane] [expr {$core_ly + $lane_strip}] [lindex $lane_orientation $lane]
  } else {
    lappend counters $inst
  }
}
if {[llength $counters] != 2} {
  error "floorplan: [expr {6 - [llength $counters]}] lane buffers found by write clock, 4 expected"
}

# Stream counters east of the header block, beside the resequencer,
# their pins facing it; against the east wing if the gap would be
# too narrow for taps.
set counter_x [expr {$header_ux + 14.04}]
if {$spine_ux - ($counter_x + $file_width) < 14.04} {
  set counter_x [expr {$spine_ux - $file_width}]
}
set counter_y [expr {$center_y - $file_height - $macro_gap / 2.0}]
foreach inst $counters {
  place_at $inst $counter_x $counter_y R0
  set counter_y [expr {[microns [[$inst getBBox] yMax]] + $macro_gap}]
}

# Sequence memory beside the stamper logic that it serves, which the
# placer puts some 40 um below the north edge. Flush with that edge it
# stood under the cell_in pin field, where only M6 crossed it and the
# global route overflowed.
set sequence_ram  [lindex $sequence 0]
set sequence_h    [microns [[$sequence_ram getMaster] getHeight]]
set sequence_drop 40.0
place_at $sequence_ram [expr {$spine_lx + 20.0}] [expr {$core_uy - $sequence_h - $sequence_drop}] R0 down

# ----------------------------------------------------------------------
# Keep-outs, taps and blockages
# ----------------------------------------------------------------------

# Halos keep cells off the macro pins on M4; rows are cut around them.
set halo_dbu  [expr {int(round($halo * $dbu))}]
foreach inst [concat $payload $headers $regfiles $sequence] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# Read data leave each channel northwards: soft blockages keep the
# placer out of the channel mouths so the 128-bit buses find room above
# the wings. They start above the halo, clear of the cut rows' end caps.
set mouth_ly    [expr {$wing_top + $halo + $row_height}]
set mouth_depth 6.0
foreach x $channel_center {
  set blockage [odb::dbBlockage_create $block \
    [expr {int(($x - $channel / 2.0) * $dbu)}] [expr {int($mouth_ly * $dbu)}] \
    [expr {int(($x + $channel / 2.0) * $dbu)}] [expr {int(($mouth_ly + $mouth_depth) * $dbu)}]]
  $blockage setSoft
}

# The cell_in pin field: every pin net turns in the top rows, and cells
# there left the top gcell row a track short. A soft blockage keeps the
# placer out of those rows. The nets of the pins at the field's ends turn
# into the wings, and with cells packed up to the field's west end the
# top row overflowed by a track on three gcell edges there, so the band
# reaches past each end of the spine.
set pin_band  4.0
set pin_reach 12.0
set blockage [odb::dbBlockage_create $block \
  [expr {int(round(($spine_lx - $pin_reach) * $dbu))}] [expr {int(round(($core_uy - $pin_band) * $dbu))}] \
  [expr {int(round(($spine_ux + $pin_reach) * $dbu))}] [expr {int(round($core_uy * $dbu))}]]
$blockage setSoft

# Every payload pin net climbs to M5 beside the macro edge that faces
# the channel, and with cells up to the halo that column overflowed by a
# track. A strip of one micrometre past the halo's end caps holds wires
# only.
set pin_strip  1.0
set cap_width  [microns [[[ord::get_db] findMaster $tap_master] getWidth]]
set strip_gap  [expr {$halo + $cap_width + 0.216}]
foreach x $channel_center {
  foreach strip_lx [list [expr {$x - $channel / 2.0 + $strip_gap}] [expr {$x + $channel / 2.0 - $strip_gap - $pin_strip}]] {
    odb::dbBlockage_create $block \
      [expr {int(round($strip_lx * $dbu))}] [expr {int(round($core_ly * $dbu))}] \
      [expr {int(round(($strip_lx + $pin_strip) * $dbu))}] [expr {int(round(($wing_top - $halo) * $dbu))}]
  }
}

# ----------------------------------------------------------------------
# Top-level M7 bands and power grid
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/m7_reserve.tcl
source $::env(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Every signal pin stands where the abstract of release 1.1 has it, so
# the abstract that the chip holds keeps its pins and their order. That
# release placed them in edge regions that follow the data flow: each
# payload slice's output bits above its channel, the transmit bus and
# the output header over the spine, each lane's pins on the south beside
# its elastic buffer with tx_clk at the centre, and the register port
# and scan on the west above the wing. The table was written from its
# abstract by scripts/abstract_pins.py.
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}

set table [open $::env(FLOW_DIR)/abstract.txt]
set placed 0
while {[gets $table line] >= 0} {
  if {[lindex $line 0] ne "pin" || [lindex $line 3] in {POWER GROUND}} {
    continue
  }
  lassign $line - name - - layer x_low y_low x_high y_high
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]] \
    -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]] -force_to_die_boundary
  incr placed
}
close $table
if {$placed != $signal_pins} {
  error "floorplan: the abstract's table places $placed pins of $signal_pins"
}

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
write_netlist $out_dir/floorplan.v

report_stage_summary floorplan
