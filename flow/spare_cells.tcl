# ----------------------------------------------------------------------
# spare_cells.tcl   Spare-cell groups for metal-only fixes
# ----------------------------------------------------------------------

set spare_block  [ord::get_db_block]
set spare_db     [ord::get_db]
set spare_dbu    [$spare_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------

# The most used master of each kind in the placed netlist, RVT where the
# logic uses it most. The buffer is BUFx3, the most used one apart from
# the port buffers. The library has no 2:1 mux, so AO22 stands in for it.
set spare_kinds {
  sdfh   SDFHx1_ASAP7_75t_R    1
  inv    INVx1_ASAP7_75t_R     4
  buf    BUFx3_ASAP7_75t_R     2
  nand2  NAND2x1_ASAP7_75t_R   3
  nor2   NOR2x1_ASAP7_75t_R    2
  xor2   XOR2x2_ASAP7_75t_R    1
  ao22   AO22x1_ASAP7_75t_R    2
  aoi21  AOI21x1_ASAP7_75t_R   1
  oai22  OAI22x1_ASAP7_75t_R   2
}

# The flop and the cells beside it take the low tie, the other row the
# high tie, so a fix finds both levels in every group.
set spare_ties [list tielo [lindex $tie_low 0] [lindex $tie_low 1] tiehi [lindex $tie_high 0] [lindex $tie_high 1]]

# ----------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------

# Every register lies within 25 um of a group's centre. Groups are
# planned to 22 um around the registers of the global placement, which
# legalization still moves by a few micrometres.
set spare_reach   25.0
set spare_margin  3.0
set spare_radius  [expr {($spare_reach - $spare_margin) * $spare_dbu}]
set spare_pitch   [expr {$spare_radius * sqrt(2.0)}]

# Two rows a group, so that a group fits between the strips of the
# payload channels. A group stands two sites clear of taps, blockages
# and other groups, which leaves room for a filler at either end.
set spare_rows    2
set spare_pad     2

proc spare_distance {x1 y1 x2 y2} {
  return [expr {hypot(double($x1 - $x2), double($y1 - $y2))}]
}

# ----------------------------------------------------------------------
# Masters and group layout
# ----------------------------------------------------------------------

set spare_cells {}
foreach {kind master_name count} $spare_kinds {
  set master [$spare_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_cells [list $kind $index $master]
  }
}

# Flops first into the low row, then each cell into the narrower row;
# each row's tie goes to its middle.
set row_cells  [lrepeat $spare_rows {}]
set row_width  [lrepeat $spare_rows 0]
foreach cell $spare_cells {
  set row 0
  if {[lindex $cell 0] ne "sdfh"} {
    for {set index 1} {$index < $spare_rows} {incr index} {
      if {[lindex $row_width $index] < [lindex $row_width $row]} {
        set row $index
      }
    }
  }
  lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
  lset row_width $row [expr {[lindex $row_width $row] + [[lindex $cell 2] getWidth]}]
}
set row_tie {}
foreach {kind master_name pin} $spare_ties {
  set row [llength $row_tie]
  set master [$spare_db findMaster $master_name]
  set cells [lindex $row_cells $row]
  set middle [expr {[llength $cells] / 2}]
  lset row_cells $row [linsert $cells $middle [list $kind 0 $master]]
  lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
  lappend row_tie [list $kind $pin]
}

set site        [[lindex [$spare_block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set group_width [tcl::mathfunc::max {*}$row_width]
set group_span  [expr {$group_width + 2 * $spare_pad * $site_width}]

# ----------------------------------------------------------------------
# Free row stretches
# ----------------------------------------------------------------------

# Intervals of a row with a part taken out
proc cut_intervals {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval from to
    if {$high <= $from || $low >= $to} {
      lappend result $interval
      continue
    }
    if {$low > $from} {
      lappend result [list $from $low]
    }
    if {$high < $to} {
      lappend result [list $high $to]
    }
  }
  return $result
}

# Rows by height, each with its orientation, site origin and free parts
set row_free [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {![dict exists $row_free $y]} {
    dict set row_free $y [list [$row getOrient] [lindex [$row getOrigin] 0] {}]
  }
  lassign [dict get $row_free $y] orient origin intervals
  lappend intervals [list [$box xMin] [$box xMax]]
  dict set row_free $y [list $orient $origin [lsort -integer -index 0 $intervals]]
}

# Macros with their halos, taps and every other fixed cell, and all
# blockages, hard and soft alike
set obstacles {}
foreach inst [$spare_block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                              [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      continue
    }
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} &&
            [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The soft blockages keep room for the payload buses at the channel
# mouths and for the turns of the pin field. With a group at the top of
# a channel, just under its mouth, the global route overflowed by one
# track above the mouth, so groups keep a further 5 um off them.
set soft_margin [expr {int(5.0 * $spare_dbu)}]
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  set margin [expr {[$blockage isSoft] ? $soft_margin : 0}]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

set row_ys [lsort -integer [dict keys $row_free]]
set first_y [lindex $row_ys 0]
foreach obstacle $obstacles {
  lassign $obstacle lx ly ux uy
  set from [expr {$first_y + max(0, ($ly - $first_y) / $row_height - 1) * $row_height}]
  for {set y $from} {$y < $uy} {incr y $row_height} {
    if {$y + $row_height <= $ly || ![dict exists $row_free $y]} {
      continue
    }
    lassign [dict get $row_free $y] orient origin intervals
    dict set row_free $y [list $orient $origin [cut_intervals $intervals $lx $ux]]
  }
}

# ----------------------------------------------------------------------
# Group slots
# ----------------------------------------------------------------------

# Parts free in every row of a stack
proc common_intervals {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set from [expr {max([lindex $a 0], [lindex $b 0])}]
      set to   [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$to > $from} {
        lappend result [list $from $to]
      }
    }
  }
  return $result
}

# Free parts of the stack of rows from a row index up, or none where
# the rows do not stand one above the other
proc stack_intervals {index} {
  global row_free row_ys spare_rows row_height
  set low_y [lindex $row_ys $index]
  if {[lindex $row_ys [expr {$index + $spare_rows - 1}]] != $low_y + ($spare_rows - 1) * $row_height} {
    return {}
  }
  set common [lindex [dict get $row_free $low_y] 2]
  for {set row 1} {$row < $spare_rows} {incr row} {
    set common [common_intervals $common [lindex [dict get $row_free [lindex $row_ys [expr {$index + $row}]]] 2]]
  }
  return $common
}

# The free slot whose group centre lies nearest a point: the index of
# its lowest row, its left edge and the distance. Stacks are searched
# outwards from the point's height.
proc nearest_slot {x y} {
  global row_free row_ys spare_rows row_height site_width group_width group_span spare_pad
  set best {}
  set best_distance Inf
  set last [expr {[llength $row_ys] - $spare_rows}]
  set start 0
  while {$start < $last && [lindex $row_ys [expr {$start + 1}]] + $spare_rows * $row_height / 2 <= $y} {
    incr start
  }
  foreach step {1 -1} {
    for {set index [expr {$step > 0 ? $start : $start - 1}]} {$index >= 0 && $index <= $last} {incr index $step} {
      set low_y [lindex $row_ys $index]
      set center_y [expr {$low_y + $spare_rows * $row_height / 2}]
      if {abs($center_y - $y) >= $best_distance} {
        break
      }
      set origin [lindex [dict get $row_free $low_y] 1]
      foreach interval [stack_intervals $index] {
        lassign $interval from to
        if {$to - $from < $group_span} {
          continue
        }
        set low  [expr {$from + $spare_pad * $site_width}]
        set high [expr {$to - $spare_pad * $site_width - $group_width}]
        set left [expr {int(round(min(max($x - $group_width / 2.0, $low), $high)))}]
        set left [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
        if {$left > $high} {
          set left [expr {$left - $site_width}]
        }
        set distance [spare_distance [expr {$left + $group_width / 2}] $center_y $x $y]
        if {$distance < $best_distance} {
          set best [list $index $left]
          set best_distance $distance
        }
      }
    }
  }
  return [list {*}$best $best_distance]
}

# A slot's rows lose the group's span.
proc take_slot {index left} {
  global row_free row_ys spare_rows group_width spare_pad site_width
  for {set row 0} {$row < $spare_rows} {incr row} {
    set y [lindex $row_ys [expr {$index + $row}]]
    lassign [dict get $row_free $y] orient origin intervals
    set intervals [cut_intervals $intervals [expr {$left - $spare_pad * $site_width}] \
                     [expr {$left + $group_width + $spare_pad * $site_width}]]
    dict set row_free $y [list $orient $origin $intervals]
  }
}

proc slot_center {index left} {
  global row_ys spare_rows row_height group_width
  return [list [expr {$left + $group_width / 2}] [expr {[lindex $row_ys $index] + $spare_rows * $row_height / 2}]]
}

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# Flops and clock gates, at their global placement
set registers {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $registers] == 0} {
  error "spare_cells: no registers in the design"
}
set register_reach [lrepeat [llength $registers] Inf]

proc add_group {index left} {
  global spare_slots registers register_reach
  take_slot $index $left
  lappend spare_slots [list $index $left]
  lassign [slot_center $index $left] center_x center_y
  set position 0
  foreach register $registers {
    set distance [spare_distance [lindex $register 1] [lindex $register 2] $center_x $center_y]
    if {$distance < [lindex $register_reach $position]} {
      lset register_reach $position $distance
    }
    incr position
  }
}

# ----------------------------------------------------------------------
# Grid of groups
# ----------------------------------------------------------------------

# The grid covers the open rows. A point whose nearest slot lies more
# than a tenth of the pitch away falls on or beside a macro, or in a
# payload channel, where the grid stands closer than a channel needs;
# the registers there get groups below.
set core     [$spare_block getCoreArea]
set columns  [expr {int(ceil([$core dx] / $spare_pitch))}]
set lines    [expr {int(ceil([$core dy] / $spare_pitch))}]
set spare_slots {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($line + 0.5) * [$core dy] / $lines}]
    lassign [nearest_slot $x $y] index left distance
    if {$index ne "" && $distance <= $spare_pitch / 10} {
      add_group $index $left
    }
  }
}
set grid_groups [llength $spare_slots]

# ----------------------------------------------------------------------
# Groups for registers out of reach
# ----------------------------------------------------------------------

# The registers out of reach are taken from the south up. The lowest is
# brought into reach by the slot, among those nearest points around it,
# that brings the most others into reach too. Taken in this order, the
# groups along a payload channel stand about twice the reach apart.
set search_step [expr {$spare_radius / 4}]

# Registers out of reach, the lowest first
proc unreached_registers {skip} {
  global registers register_reach spare_radius
  set far {}
  foreach register $registers distance $register_reach {
    if {$distance > $spare_radius && [lindex $register 0] ni $skip} {
      lappend far $register
    }
  }
  return [lsort -integer -index 2 [lsort -integer -index 1 $far]]
}

set unplaced {}
while 1 {
  set far [unreached_registers $unplaced]
  if {[llength $far] == 0} {
    break
  }
  lassign [lindex $far 0] name x y
  set best {}
  set best_count 0
  for {set dx -4} {$dx <= 4} {incr dx} {
    for {set dy -4} {$dy <= 4} {incr dy} {
      lassign [nearest_slot [expr {$x + $dx * $search_step}] [expr {$y + $dy * $search_step}]] index left -
      if {$index eq ""} {
        continue
      }
      lassign [slot_center $index $left] center_x center_y
      if {[spare_distance $x $y $center_x $center_y] > $spare_radius} {
        continue
      }
      set count 0
      foreach register $far {
        if {[spare_distance [lindex $register 1] [lindex $register 2] $center_x $center_y] <= $spare_radius} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best [list $index $left]
        set best_count $count
      }
    }
  }
  if {$best eq ""} {
    lappend unplaced $name
    puts [format "spare_cells: no free slot within %.1f um of %s" [expr {$spare_radius / $spare_dbu}] $name]
    continue
  }
  add_group {*}$best
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

set touch_names {}
set group 0
foreach slot $spare_slots {
  lassign $slot index left
  set prefix [format "spare_g%03d" $group]
  for {set row 0} {$row < $spare_rows} {incr row} {
    set y [lindex $row_ys [expr {$index + $row}]]
    set orient [lindex [dict get $row_free $y] 0]
    lassign [lindex $row_tie $row] tie_kind tie_pin
    set net [odb::dbNet_create $spare_block "${prefix}_${tie_kind}_net"]
    set x $left
    foreach cell [lindex $row_cells $row] {
      lassign $cell kind number master
      set inst [odb::dbInst_create $spare_block $master "${prefix}_${kind}_$number"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      if {$kind eq $tie_kind} {
        [$inst findITerm $tie_pin] connect $net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm connect $net
          }
        }
      }
      if {$kind ne "sdfh"} {
        lappend touch_names [$inst getName]
      }
    }
  }
  incr group
}

# The flops stay off dont_touch, which stops the clock tree builder.
set_dont_touch [get_cells $touch_names]

# Cells made here get no supply of their own, unlike those of repair.
global_connect

set spare_area 0.0
foreach row $row_cells {
  foreach cell $row {
    set master [lindex $cell 2]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
  }
}
set worst_reach [tcl::mathfunc::max {*}$register_reach]
puts [format "spare_cells: %d groups (%d on the grid), %d cells, %.1f um2, registers within %.1f um of a group" \
  $group $grid_groups [expr {$group * [llength [concat {*}$row_cells]]}] [expr {$group * $spare_area}] \
  [expr {$worst_reach / $spare_dbu}]]
