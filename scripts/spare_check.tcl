# ----------------------------------------------------------------------
# spare_check.tcl   Reach and ties of the spare-cell groups
# ----------------------------------------------------------------------

# A metal-only fix takes its cells from a group within 25 um of the
# register that it touches.
set spare_reach 25.0

if {[catch {source [file join [file dirname [info script]] layout_load.tcl]} message]} {
  puts "spare_check: cannot load the design: $message"
  puts "SPARE CELLS FAIL (no layout)"
  exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Groups and registers
# ----------------------------------------------------------------------

set groups    [dict create]
set kinds     [dict create]
set kind_area [dict create]
set unnamed   {}
set registers {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^spare_(g[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group kind]} {
    dict lappend groups $group $inst
    dict incr kinds $kind
    if {![dict exists $kind_area $kind]} {
      dict set kind_area $kind 0.0
    }
    dict set kind_area $kind [expr {[dict get $kind_area $kind] + [microns_squared $master]}]
    dict set kind_master $kind [$master getName] 1
  } elseif {[string match spare_* $name]} {
    lappend unnamed $name
  } elseif {[$master isSequential] && ![$master isBlock]} {
    set box [$inst getBBox]
    lappend registers [list $name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}

# Each group's centre is that of its cells' bounding box.
set centers {}
dict for {group insts} $groups {
  set lx Inf
  set ly Inf
  set ux -Inf
  set uy -Inf
  foreach inst $insts {
    set box [$inst getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ly [expr {min($ly, [$box yMin])}]
    set ux [expr {max($ux, [$box xMax])}]
    set uy [expr {max($uy, [$box yMax])}]
  }
  lappend centers [list $group [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
}

# ----------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------

set worst_distance -1.0
set worst_register ""
set worst_group    ""
set far_registers  0
foreach register $registers {
  lassign $register name x y
  set nearest Inf
  set nearest_group ""
  foreach center $centers {
    set distance [expr {hypot($x - [lindex $center 1], $y - [lindex $center 2])}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group [lindex $center 0]
    }
  }
  set nearest [expr {$nearest / $dbu}]
  if {$nearest > $spare_reach} {
    incr far_registers
  }
  if {$nearest > $worst_distance} {
    set worst_distance $nearest
    set worst_register $name
    set worst_group    $nearest_group
  }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Every input of a spare cell is driven by a tie cell, and no spare
# output but a tie's drives a net.
proc is_tie {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}]
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [is_tie [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

set open_inputs   {}
set untied_inputs {}
set loaded_outputs {}
dict for {group insts} $groups {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          lappend open_inputs $pin
        } elseif {![tie_driven $net]} {
          lappend untied_inputs "$pin ([$net getName])"
        }
      } elseif {$net ne "NULL" && ![is_tie $inst]} {
        lappend loaded_outputs "$pin ([$net getName])"
      }
    }
  }
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set cells [tcl::mathop::+ 0 {*}[dict values $kinds]]
set area  [tcl::mathop::+ 0.0 {*}[dict values $kind_area]]

puts ""
puts [format "Spare cells of %s (reach %.0f um)" [file tail $::env(STAGE_INPUT)] $spare_reach]
puts [format "%-7s %-26s %6s %9s" kind master cells "area um2"]
foreach kind [lsort [dict keys $kinds]] {
  puts [format "%-7s %-26s %6d %9.1f" $kind [join [dict keys [dict get $kind_master $kind]] ,] \
    [dict get $kinds $kind] [dict get $kind_area $kind]]
}
puts [format "%-7s %-26s %6d %9.1f" total "[dict size $groups] groups" $cells $area]
if {$worst_register ne "" && [llength $centers] > 0} {
  puts [format "worst register %s, %.1f um from spare_%s, %d registers" [string map {\\ ""} $worst_register] $worst_distance \
    $worst_group [llength $registers]]
}

set findings {}
proc finding {label items} {
  upvar findings findings
  if {[llength $items] == 0} {
    return
  }
  puts [format "%s: %d, first %s" $label [llength $items] [lindex $items 0]]
  lappend findings "[llength $items] $label"
}
if {[dict size $groups] == 0} {
  lappend findings "no spare cells"
}
if {$far_registers > 0} {
  lappend findings [format "%d registers farther than %.0f um from every group" $far_registers $spare_reach]
}
finding "spare names outside the group pattern" $unnamed
finding "open spare inputs" $open_inputs
finding "spare inputs without a tie driver" $untied_inputs
finding "spare outputs on a net" $loaded_outputs

if {[llength $findings] > 0} {
  puts "SPARE CELLS FAIL ([join $findings {, }])"
  exit 1
}
puts [format "SPARE CELLS PASS (%d groups, %d cells, worst register %.1f um)" [dict size $groups] $cells $worst_distance]
exit 0
