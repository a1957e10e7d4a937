# ----------------------------------------------------------------------
# check_floorplan.tcl   Placed layout against the floorplan targets
# ----------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set lef_dir   $platform/lef
set failures  0

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    puts [format "FAIL  %-26s %s" $name $detail]
    incr failures
  }
}

# A check that can't load its input fails.
if {[catch {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(DESIGN_MACROS) {
    read_lef $lef_dir/$macro.lef
  }
  read_def $::env(CHECK_DEF)
  if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
  }
} message]} {
  puts "FAIL  input                      $message"
  exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------

# Cells, taps and macros over the core, as sign-off counts it; the
# start is 63%, and placement repair may add a few points.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set utilization [expr {100.0 * $used / ($core_w * $core_h)}]
verdict [expr {$utilization >= 60.0 && $utilization <= 70.0}] utilization [format "%.1f%% (60 to 70)" $utilization]

# The outline was fixed at RTL freeze.
set die_w [um [$die dx]]
set die_h [um [$die dy]]
verdict [expr {abs($die_w - 335.34) < 1e-6 && abs($die_h - 210.6) < 1e-6}] die_outline \
  [format "%.3f x %.3f um (335.340 x 210.600)" $die_w $die_h]

set aspect [expr {$core_w / $core_h}]
verdict [expr {abs($aspect - 1.6) <= 0.05}] aspect [format "%.3f wide over high (1.6)" $aspect]

# ----------------------------------------------------------------------
# Macros: count, keep-outs and orientation
# ----------------------------------------------------------------------

verdict [expr {[llength $macros] == 27}] macro_count "[llength $macros] (27)"

set no_halo {}
set unfixed {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < int(0.5 * $dbu)} {
    lappend no_halo [$inst getName]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unfixed [$inst getName]
  }
}
verdict [expr {[llength $no_halo] == 0}] macro_halos "[llength $no_halo] without a halo of 0.5 um [lrange $no_halo 0 2]"
verdict [expr {[llength $unfixed] == 0}] macro_fixed "[llength $unfixed] not fixed [lrange $unfixed 0 2]"

# No row may run into a macro's halo.
set rows_in_halo 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      continue
    }
    if {[$row_box xMin] < [$box xMax] + [$halo xMax] && [$row_box xMax] > [$box xMin] - [$halo xMin] &&
        [$row_box yMin] < [$box yMax] + [$halo yMax] && [$row_box yMax] > [$box yMin] - [$halo yMin]} {
      incr rows_in_halo
    }
  }
}
verdict [expr {$rows_in_halo == 0}] rows_clear_of_halos "$rows_in_halo rows overlap a halo"

set soft_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft_blockages
  }
}
verdict [expr {$soft_blockages >= 4}] channel_blockages "$soft_blockages soft blockages (4 channel mouths)"

# Column A (banks 0 and 1) is mirrored to face its channel, column B is
# not; payload macros stand on the south edge or on the macro below.
set wrong_orientation {}
set off_south {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x128 fakeram_256x64}} {
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    lappend wrong_orientation "[$inst getName]:no-bank"
    continue
  }
  set expected [expr {$bank < 2 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend wrong_orientation "[$inst getName]:[$inst getOrient]"
  }
  if {$master eq "fakeram_256x128"} {
    # Flush means no row fits below: the macro may sit a track above the
    # edge. The upper macro of a column stands on the lower one, its own
    # halo and the lower one's apart.
    set rise [expr {[[$inst getBBox] yMin] - [$core yMin]}]
    set step [[$inst getMaster] getHeight]
    set row  [[[lindex [$block getRows] 0] getSite] getHeight]
    set gap  0
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set gap [expr {[$halo yMin] + [$halo yMax]}]
    }
    if {!(($rise >= 0 && $rise < $row) || ($rise >= $step + $gap && $rise < $step + $gap + $row))} {
      lappend off_south [$inst getName]
    }
  }
}
verdict [expr {[llength $wrong_orientation] == 0}] macro_orientation "[llength $wrong_orientation] wrong [lrange $wrong_orientation 0 2]"
verdict [expr {[llength $off_south] == 0}] payload_on_south_edge "[llength $off_south] off the south edge [lrange $off_south 0 2]"

# ----------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------

proc planned_edge {name} {
  if {[regexp {^(cell_in_|cell_out_|core_clk$|core_rst_n$)} $name]} {
    return top
  }
  if {[regexp {^(rx_clk|rx_rst_n|lane[0-3]_|tx_clk$|tx_rst_n$)} $name]} {
    return bottom
  }
  if {[regexp {^(reg_|scan_)} $name]} {
    return left
  }
  return any
}

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
  }
  return none
}

set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set planned [planned_edge [$bterm getName]]
  set actual  [pin_edge $bterm]
  if {$planned eq "any" || $planned ne $actual} {
    lappend misplaced "[$bterm getName]:$actual"
  }
}
verdict [expr {[llength $misplaced] == 0}] pin_edges "[llength $misplaced] of $pins off their planned edge [lrange $misplaced 0 3]"

# Each slice's output bits lie above the channel between its columns.
set channel_low  {}
set channel_high {}
foreach slice {0 1 2 3} {
  set low  {}
  set high {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    if {![regexp {slice[^0-9]*([0-9]+)} [$inst getName] -> index] || $index != $slice} {
      continue
    }
    if {[$inst getOrient] eq "MY"} {
      set low [um [[$inst getBBox] xMax]]
    } else {
      set high [um [[$inst getBBox] xMin]]
    }
  }
  lappend channel_low  $low
  lappend channel_high $high
}
set outside_channel {}
foreach bterm [$block getBTerms] {
  if {![regexp {^cell_out_data\[([0-9]+)\]$} [$bterm getName] -> bit] || $bit >= 512} {
    continue
  }
  set slice [expr {$bit / 128}]
  set low  [lindex $channel_low $slice]
  set high [lindex $channel_high $slice]
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set x    [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$low eq "" || $high eq "" || $x < $low - 3.0 || $x > $high + 3.0} {
    lappend outside_channel [$bterm getName]
  }
}
verdict [expr {[llength $outside_channel] == 0}] slice_pins_over_channel "[llength $outside_channel] of 512 away from their channel [lrange $outside_channel 0 2]"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set layer_file $::env(FLOW_DIR)/routing_layers.tcl
set handle [open $layer_file]
set settings [read $handle]
close $handle

set top_layer none
regexp -line {^\s*set_routing_layers\s.*-signal\s+M[0-9]+-(M[0-9]+)} $settings -> top_layer
verdict [expr {$top_layer eq "M7"}] signal_top_layer "$top_layer (M7)"

# A third of the M7 tracks lies in bands that obstructions hold for the
# top level over the whole die height.
set m7_layer  [[[ord::get_db] getTech] findLayer M7]
set m7_grid   [$block findTrackGrid $m7_layer]
set m7_x      [$m7_grid getGridX]
set m7_half   [expr {[$m7_layer getWidth] / 2}]
set m7_bands  {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7_layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend m7_bands [list [$box xMin] [$box xMax]]
  }
}
set m7_reserved 0
foreach x $m7_x {
  foreach band $m7_bands {
    if {[lindex $band 0] <= $x - $m7_half && $x + $m7_half <= [lindex $band 1]} {
      incr m7_reserved
      break
    }
  }
}
set m7_tracks [llength $m7_x]
verdict [expr {3 * $m7_reserved >= $m7_tracks}] m7_bands_reserved \
  [format "%d of %d tracks in %d full-height bands (%.1f%%, at least 33.3%%)" \
    $m7_reserved $m7_tracks [llength $m7_bands] [expr {100.0 * $m7_reserved / max(1, $m7_tracks)}]]

set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > 7 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] signal_pins_below_m8 "[llength $high_pins] signal pins above M7"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
