# ----------------------------------------------------------------------
# spare_group_removed.tcl   One spare-cell group taken out
# ----------------------------------------------------------------------

# The group taken out is the only one within 25 um of the most
# registers, so those registers are left out of reach.
set block  [ord::get_db_block]
set reach  [expr {25.0 * [$block getDbUnitsPerMicron]}]

set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}

set centers [dict create]
dict for {group insts} $groups {
  set boxes [lmap inst $insts {$inst getBBox}]
  set lx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set ux [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  dict set centers $group [list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
}

set alone [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set near {}
  dict for {group center} $centers {
    if {hypot($x - [lindex $center 0], $y - [lindex $center 1]) <= $reach} {
      lappend near $group
    }
  }
  if {[llength $near] == 1} {
    dict incr alone [lindex $near 0]
  }
}

set target ""
set count 0
dict for {group registers} $alone {
  if {$registers > $count} {
    set target $group
    set count $registers
  }
}
if {$target eq ""} {
  puts "spare_group_removed: every register has two groups within reach, none removed"
  return
}

# The combinational spares and ties are under dont_touch, which is
# lifted first.
foreach inst [dict get $groups $target] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 1} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
puts "spare_group_removed: spare_$target removed, the only group within reach of $count registers"
