# ----------------------------------------------------------------------
# handoff_sdc.tcl   Stand-alone hand-off constraints of one mode
# ----------------------------------------------------------------------

lassign $argv mode view_dir out_dir source_sdc database

set corners {slow SS fast FF}

# ----------------------------------------------------------------------
# Constraints as each corner's session wrote them
# ----------------------------------------------------------------------

proc read_lines {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [split $text \n]
}

# Whole commands of a written SDC, as written
proc sdc_commands {path} {
  set commands {}
  set pending ""
  foreach line [read_lines $path] {
    append pending $line
    if {[string index $pending end] eq "\\" || ![info complete $pending]} {
      append pending "\n"
      continue
    }
    set command [string trim $pending]
    set pending ""
    if {$command ne "" && [string index $command 0] ne "#"} {
      lappend commands $command
    }
  }
  if {[string trim $pending] ne ""} {
    error "handoff_sdc: $path ends inside a command"
  }
  return $commands
}

# One line of a command, with its continuations joined
proc flat {command} {
  return [regsub -all {\\\n\s*} $command " "]
}

set reference_clause {\s*-reference_pin \[get_pins \{[^\}]+\}\]}

foreach {corner kit_corner} $corners {
  foreach line [read_lines $view_dir/arrivals_$corner.txt] {
    if {[llength $line] == 0} {
      continue
    }
    lassign $line line_mode clock early late
    if {$line_mode eq $mode} {
      dict set arrival $corner $clock [dict create early $early late $late]
    }
  }
  set written($corner) [sdc_commands $view_dir/written_${mode}_$corner.sdc]
  set bare($corner) [lmap command $written($corner) {regsub -all $reference_clause [flat $command] ""}]
}

# Apart from the reference registers, which each corner picks for
# itself, both sessions must have timed the same constraints.
if {$bare(slow) ne $bare(fast)} {
  foreach slow_command $bare(slow) fast_command $bare(fast) {
    if {$slow_command ne $fast_command} {
      error "handoff_sdc: the $mode constraints differ between the corners, first at '$slow_command'"
    }
  }
}

# ----------------------------------------------------------------------
# Port delays as plain numbers
# ----------------------------------------------------------------------

# A budget counts from its reference register's clock. Counted from the
# clock at the pin instead, an input takes the register's late arrival
# for -max and its early arrival for -min, and an output the other way
# round, as the timer pairs them before any reconvergence credit.
proc plain_delays {command arrival} {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)$} $command -> name budget rest]} {
    error "handoff_sdc: cannot read '$command'"
  }
  if {![regexp {\-reference_pin } $rest]} {
    return [list $command]
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $rest -> clock]} {
    error "handoff_sdc: no clock in '$command'"
  }
  if {![dict exists $arrival $clock]} {
    error "handoff_sdc: no arrival of $clock for '$command'"
  }
  set rest [regsub $::reference_clause $rest ""]
  set sides [lsearch -all -inline -regexp [split $rest] {^-(max|min)$}]
  if {[llength $sides] == 0} {
    set sides {-max -min}
    set rest [regsub { -clock \[get_clocks \{\S+\}\]} $rest "& SIDE"]
  } else {
    set rest [regsub { -(max|min)( |$)} $rest { SIDE\2}]
  }

  set delays {}
  foreach side $sides {
    lassign [dict get {
      set_input_delay,-max  {late   1}
      set_input_delay,-min  {early  1}
      set_output_delay,-max {early -1}
      set_output_delay,-min {late  -1}
    } $name,$side] edge sign
    set delay [expr {$budget + $sign * [dict get $arrival $clock $edge]}]
    lappend delays [format "%s %.4f %s" $name $delay [string map [list SIDE $side] $rest]]
  }
  return $delays
}

# ----------------------------------------------------------------------
# What the chip keeps
# ----------------------------------------------------------------------

# The pins of the block go to one file a corner, which reads on the
# timing view alone. Bounds and derates that name cells or pins inside
# it go to a third, for flat timing. The sessions' own on-chip derates
# are left out: the timing views already carry them, and a chip sets
# its own.
set boundary_commands {
  create_clock set_propagated_clock set_clock_uncertainty set_case_analysis
  set_load set_max_delay set_min_delay set_false_path set_multicycle_path
  set_input_delay set_output_delay
}

set internal {}
foreach {corner kit_corner} $corners {
  set boundary($corner) {}
  foreach command $written($corner) {
    set line   [flat $command]
    set name   [lindex [split $line] 0]
    set inside [regexp {\[get_(cells|pins|nets|lib_cells) } [regsub $reference_clause $line ""]]
    if {$name eq "current_design"} {
      continue
    }
    if {$name eq "set_timing_derate"} {
      if {$inside && $corner eq "slow"} {
        lappend internal $command
      }
      continue
    }
    if {$name ni $boundary_commands} {
      error "handoff_sdc: no rule for '$command'"
    }
    if {$name in {set_input_delay set_output_delay}} {
      lappend boundary($corner) {*}[plain_delays $line [dict get $arrival $corner]]
    } elseif {!$inside} {
      lappend boundary($corner) $command
    } elseif {$corner eq "slow"} {
      lappend internal $command
    }
  }
}

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

proc write_sdc_file {path lines description} {
  global source_sdc database
  foreach line $lines {
    if {[regexp {(^|\s)source\s|/opt/signoff} $line]} {
      error "handoff_sdc: '$line' would not stand alone"
    }
  }
  set file [open $path w]
  puts $file "# Generated by flow/handoff_sdc.tcl, do not edit."
  puts $file "# From $source_sdc as the timing tool wrote it on $database."
  foreach line $description {
    puts $file "# $line"
  }
  puts $file ""
  puts $file [join $lines \n]
  close $file
  puts "handoff_sdc: [file tail $path], [llength $lines] commands"
}

foreach {corner kit_corner} $corners {
  write_sdc_file $out_dir/${mode}_$corner.sdc $boundary($corner) [list \
    "Pins of the block at $kit_corner. Port delays count from the clock at the pin," \
    "as each budget plus the clock's arrival at its reference register."]
}
write_sdc_file $out_dir/${mode}_internal.sdc $internal [list \
  "Bounds and derates inside the block at both corners, read after the" \
  "corner's file when the block is timed flat from its netlist and parasitics."]
