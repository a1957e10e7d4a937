# ----------------------------------------------------------------------
# gray_report.tcl   Gray pointer bit delays and spread at both corners
# ----------------------------------------------------------------------

set delay_bound  600
set spread_bound 100
set least_buses  16
set corners      {slow fast}
set report_file  $::env(GRAY_REPORT)

if {[catch {source [file join [file dirname [info script]] timing_setup.tcl]} message]} {
  puts "gray_report: cannot load the design: $message"
  puts "GRAY BUSES FAIL"
  exit 1
}

# ----------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------

# A bus is every pointer register of one FIFO side, a bit its index.
set buses [dict create]
foreach cell [get_cells -hierarchical *_gray_q*] {
  set name [get_full_name $cell]
  if {[regexp {^(.*_gray_q)\[([0-9]+)\]} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $cell]
  }
}

proc clock_names {cell} {
  set names {}
  foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
  }
  return [lsort -unique $names]
}

# The synchronizer of a bit is the register that it reaches in another
# clock. The scan input of the next flop in a chain is no such path.
proc synchronizer_inputs {cell} {
  set launch [clock_names $cell]
  set inputs {}
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    foreach end [get_fanout -from $output -endpoints_only] {
      if {[get_property $end lib_pin_name] eq "SI"} {
        continue
      }
      set end_cell [get_cells -of_objects $end]
      if {[get_property $end_cell is_memory]} {
        continue
      }
      set capture [clock_names $end_cell]
      if {[llength $capture] > 0 && $capture ne $launch} {
        lappend inputs $end
      }
    }
  }
  return $inputs
}

# Delay from the launching clock pin to the synchronizer input, taken
# from the late path with the constraints' derates. The bound on these
# paths ignores clock latency, so the arrival counts from the clock pin.
proc bit_delay {clock_pin input corner} {
  set worst ""
  foreach path [find_timing_paths -from $clock_pin -to $input -path_delay max -scenes $corner] {
    set arrival [get_property $path arrival]
    if {![$path is_path_delay]} {
      set arrival [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]
    }
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  return $worst
}

# ----------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------

set rows     {}
set failures 0
dict for {bus bits} $buses {
  set bits [lsort -integer -index 0 $bits]
  set launch  [join [clock_names [lindex $bits 0 1]] ,]
  set capture ""
  set faults  {}
  set figures {}

  foreach corner $corners {
    set delays {}
    foreach entry $bits {
      lassign $entry bit cell
      set clock_pin [get_pins -of_objects $cell -filter "is_clock==1"]
      set inputs [synchronizer_inputs $cell]
      if {[llength $inputs] == 0} {
        lappend faults "bit $bit reaches no synchronizer"
        continue
      }
      set worst ""
      foreach input $inputs {
        set delay [bit_delay $clock_pin $input $corner]
        if {$delay ne "" && ($worst eq "" || $delay > $worst)} {
          set worst $delay
          set capture [join [clock_names [get_cells -of_objects $input]] ,]
        }
      }
      if {$worst eq ""} {
        lappend faults "bit $bit has no timed path at $corner"
        continue
      }
      lappend delays $worst
    }
    if {[llength $delays] == 0} {
      lappend figures - -
      continue
    }
    set worst  [tcl::mathfunc::max {*}$delays]
    set spread [expr {$worst - [tcl::mathfunc::min {*}$delays]}]
    if {$worst > $delay_bound} {
      lappend faults [format "%s bit delay %.1f ps" $corner $worst]
    }
    if {$spread > $spread_bound} {
      lappend faults [format "%s spread %.1f ps" $corner $spread]
    }
    lappend figures [format %.1f $worst] [format %.1f $spread]
  }

  set result [expr {[llength $faults] == 0 ? "pass" : "FAIL"}]
  if {[llength $faults] > 0} {
    incr failures
  }
  lappend rows [list $bus $launch $capture [llength $bits] {*}$figures $result [join [lsort -unique $faults] "; "]]
}

set bus_count [dict size $buses]
if {$bus_count < $least_buses} {
  incr failures
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set header {Bus From To Bits "SS worst" "SS spread" "FF worst" "FF spread" Result}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}

proc table_line {widths values} {
  set cells {}
  foreach width $widths value $values {
    lappend cells [format "%-${width}s" $value]
  }
  return [string trimright [join $cells "  "]]
}

proc rule_line {widths} {
  return [join [lmap width $widths {string repeat = $width}] "  "]
}

puts ""
puts "Gray pointer buses, ps (bit within $delay_bound, spread within $spread_bound), parasitics $parasitics"
puts [table_line $widths $header]
foreach row $rows {
  puts [table_line $widths [lrange $row 0 end-1]]
  if {[lindex $row end] ne ""} {
    puts "    [lindex $row end]"
  }
}
puts "$bus_count buses found, at least $least_buses expected"

# ----------------------------------------------------------------------
# Hand-off table
# ----------------------------------------------------------------------

# Wrapped paragraph
proc paragraph {channel text} {
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      puts $channel $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " " $word
    }
  }
  puts $channel $line
  puts $channel ""
}

# Worst of every column over the buses, SS and FF in turn
set summary {}
foreach column {4 5 6 7} {
  set values [lsearch -all -inline -not -exact [lmap row $rows {lindex $row $column}] -]
  lappend summary [expr {[llength $values] ? [format %.1f [tcl::mathfunc::max {*}$values]] : "none"}]
}
lassign $summary ss_worst ss_spread ff_worst ff_spread

set title "Gray pointer buses"
set generator "``scripts/[file tail [info script]]``"
if {[info exists ::env(GRAY_TARGET)] && $::env(GRAY_TARGET) ne ""} {
  append generator " (``make $::env(GRAY_TARGET)``)"
}
set layout "``[file tail $::env(STAGE_INPUT)]``"
if {[info exists ::env(GRAY_RUN)] && $::env(GRAY_RUN) ne ""} {
  append layout " of run $::env(GRAY_RUN)"
}
if {[info exists ::env(GRAY_COMMIT)] && $::env(GRAY_COMMIT) ne ""} {
  append layout ", built from commit ``$::env(GRAY_COMMIT)``"
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out ".. [string repeat - 70]"
puts $out ".. [file tail $report_file]   Gray pointer bus delays at both corners"
puts $out ".. [string repeat - 70]"
puts $out ""
puts $out [string repeat = [string length $title]]
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
paragraph $out "Each Gray pointer of a two-clock FIFO crosses to a two-stage synchronizer\
in the other clock. The table gives each bus's worst bit delay, from the\
clock pin of the pointer register to the D pin of the first synchronizer\
stage, and the spread between its slowest and fastest bit, at the slow\
(SS, 0.63 V, 100 C) and fast (FF) corners. Every bit must arrive within\
$delay_bound ps and the spread must stay within $spread_bound ps. The delays\
are late-path delays with the constraints' 5% derate."
paragraph $out "This file is generated by $generator from the layout $layout,\
with parasitics $parasitics. It must be regenerated, not edited by hand.\
The layout holds $bus_count Gray pointer buses, and at least $least_buses are\
expected."
paragraph $out "Over all buses the worst bit delay is $ss_worst ps at SS and $ff_worst ps\
at FF, and the largest spread is $ss_spread ps at SS and $ff_spread ps at FF."
puts $out ".. table:: Gray pointer buses (ps)"
puts $out ""
puts $out "   [rule_line $widths]"
puts $out "   [table_line $widths $header]"
puts $out "   [rule_line $widths]"
foreach row $rows {
  puts $out "   [table_line $widths [lrange $row 0 end-1]]"
}
puts $out "   [rule_line $widths]"
close $out
puts "wrote $report_file"

if {$failures > 0} {
  puts "GRAY BUSES FAIL ($failures)"
  exit 1
}
puts "GRAY BUSES PASS"
exit 0
