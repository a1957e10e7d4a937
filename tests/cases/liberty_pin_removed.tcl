# ----------------------------------------------------------------------
# liberty_pin_removed.tcl   Slow timing view without one pin
# ----------------------------------------------------------------------

# A copy of the slow view without lane2_rx_valid is read in its place.
set removed_pin lane2_rx_valid

set file [open $liberty_file(slow)]
set text [read $file]
close $file

set start [string first "pin(\"$removed_pin\")" $text]
if {$start < 0} {
  error "liberty_pin_removed: no pin $removed_pin in $liberty_file(slow)"
}
set depth 0
for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
  set char [string index $text $end]
  if {$char eq "\{"} {
    incr depth
  } elseif {$char eq "\}" && [incr depth -1] == 0} {
    break
  }
}

set liberty_file(slow) $work_dir/[file tail $liberty_file(slow)]
set file [open $liberty_file(slow) w]
puts -nonewline $file [string replace $text $start $end]
close $file
puts "liberty_pin_removed: $removed_pin taken out of a copy of [file tail $liberty_file(slow)]"
