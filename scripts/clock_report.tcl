# ----------------------------------------------------------------------
# clock_report.tcl   Skew and insertion delay of every clock tree
# ----------------------------------------------------------------------

set skew_bound      60
set insertion_bound 380
set corners         {slow SS fast FF}

if {[catch {source [file join [file dirname [info script]] timing_setup.tcl]} message]} {
  puts "clock_report: cannot load the design: $message"
  puts "CLOCK TREES FAIL"
  exit 1
}

# The trees are judged on their own delays, so the derates that the
# constraints put on every cell and wire are taken off here.
unset_timing_derate

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# Register clock pins, and the clock pins of the memories, which the
# tree feeds from leaf buffers of their own
proc clock_sinks {clock} {
  set registers [all_registers -clock $clock -clock_pins]
  set macros {}
  foreach cell [get_cells -hierarchical * -filter "is_memory==1"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
      if {$clock in [lmap entry [get_property $pin clocks] {get_name $entry}]} {
        lappend macros $pin
      }
    }
  }
  return [list $registers $macros]
}

# Latest arrival of the clock's rising edge at a pin, in either sense
proc sink_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text \n] {
    if {[string first "($clock ^)" $line] < 0} {
      continue
    }
    if {[regexp -- {[rf] ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return $late
    }
  }
  return ""
}

# ----------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------

set clocks   [lsort [lmap clock [all_clocks] {get_name $clock}]]
set rows     {}
set failures 0

foreach clock $clocks {
  lassign [clock_sinks $clock] registers macros
  foreach {corner kit_corner} $corners {
    set arrivals {}
    set missing  0
    foreach pin [concat $registers $macros] {
      set arrival [sink_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        incr missing
      } else {
        lappend arrivals [list $arrival [get_full_name $pin]]
      }
    }
    if {[llength $arrivals] == 0} {
      lappend rows [list $clock $kit_corner [llength $registers] [llength $macros] - - - - "FAIL, no clock arrival"]
      incr failures
      continue
    }
    set arrivals  [lsort -real -index 0 $arrivals]
    set earliest  [lindex $arrivals 0 0]
    set latest    [lindex $arrivals end 0]
    set skew      [expr {$latest - $earliest}]
    set faults    {}
    if {$skew > $skew_bound} {
      lappend faults "skew"
    }
    if {$latest > $insertion_bound} {
      lappend faults "insertion"
    }
    if {$missing > 0} {
      lappend faults "$missing sinks untimed"
    }
    if {[llength $faults] > 0} {
      incr failures
      set result "FAIL, [join $faults {, }], latest [lindex $arrivals end 1]"
    } else {
      set result pass
    }
    lappend rows [list $clock $kit_corner [llength $registers] [llength $macros] \
      [format %.1f $earliest] [format %.1f $latest] [format %.1f $skew] [format %.1f $latest] $result]
  }
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

puts ""
puts "Clock trees, ps (skew within $skew_bound, insertion within $insertion_bound), parasitics $parasitics, no derates"
puts [format "%-9s %-6s %9s %6s %8s %8s %7s %9s  %s" clock corner registers macros earliest latest skew insertion result]
foreach row $rows {
  puts [format "%-9s %-6s %9s %6s %8s %8s %7s %9s  %s" {*}$row]
}

if {$failures > 0} {
  puts "CLOCK TREES FAIL ($failures)"
  exit 1
}
puts "CLOCK TREES PASS"
exit 0
