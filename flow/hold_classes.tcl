# ----------------------------------------------------------------------
# hold_classes.tcl   Hold repair by class of path
# ----------------------------------------------------------------------

# The scan inputs are set aside in every mode while the other paths are
# padded to their margin, then padded to their own. The exception lives
# only in the repair session and never reaches the constraints.

# The spare flops' scan inputs are tied and belong to no chain.
proc scan_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend pins [get_pins [$inst getName]/SI]
    }
  }
  return $pins
}

# The session is left in its first mode, the functional one, where the
# mode set-up of the flow leaves it.
proc set_scan_inputs_aside {aside} {
  set pins [scan_input_pins]
  set modes [dict keys [mode_scenes]]
  foreach mode $modes {
    set_mode $mode
    if {$aside} {
      set_false_path -hold -to $pins
    } else {
      unset_path_exceptions -hold -to $pins
    }
  }
  set_mode [lindex $modes 0]
}

proc hold_by_class {margin scan_margin {options {}}} {
  set_scan_inputs_aside 1
  repair_timing -hold -hold_margin $margin {*}$options
  set_scan_inputs_aside 0
  repair_timing -hold -hold_margin $scan_margin -hold_missed_only
}

# Worst hold slack of the scan inputs and of every other end, in ps,
# over all modes and corners. A scan input without a figure, or no hold
# figure for the other ends, stops the stage, so that the judge never
# passes what it could not read.
proc class_hold_slacks {} {
  set pins [scan_input_pins]
  set scan ""
  set read 0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      incr read
      if {$scan eq "" || $slack < $scan} {
        set scan $slack
      }
    }
  }
  if {$read != [llength $pins]} {
    error "hold_classes: [expr {[llength $pins] - $read}] of [llength $pins] scan inputs have no hold slack"
  }
  set_scan_inputs_aside 1
  set other ""
  dict for {key figures} [mode_slacks] {
    if {[string match *:hold $key] && [llength $figures] == 2 && ($other eq "" || [lindex $figures 0] < $other)} {
      set other [lindex $figures 0]
    }
  }
  set_scan_inputs_aside 0
  if {$other eq ""} {
    error "hold_classes: no hold slack of the other ends"
  }
  return [dict create scan $scan other $other]
}
