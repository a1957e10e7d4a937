# ----------------------------------------------------------------------
# power_breakdown.tcl   Power of the routed block by part and unit
# ----------------------------------------------------------------------

set corner    $::env(POWER_CORNER)
set mode      $::env(POWER_MODE)
set out_file  $::env(POWER_OUT)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures  {}

# ----------------------------------------------------------------------
# Libraries, layout and constraints
# ----------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach macro $::env(DESIGN_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

# Functional mode takes each pin's toggle rate (per second) and duty from
# the sign-off workload. Shift mode has no workload: a random bit enters
# every chain on each shift cycle, so each flop output changes on half
# of the cycles, while the functional inputs stand still.
set unannotated 0
set annotated 0
if {$mode eq "func"} {
  set activity [dict create]
  set source [open $::env(POWER_ACTIVITY)]
  set lines 0
  while {[gets $source line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set activity [string map {\\ {}} $name] [list $density $duty]
      incr lines
    }
  }
  close $source
  if {$lines == 0} {
    error "power: no activity read from $::env(POWER_ACTIVITY)"
  }

  # Rates per second against the library's time unit of 1 ps
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
      incr annotated
    } elseif {[get_property $pin direction] ne "internal"} {
      incr unannotated
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
    }
  }
  set share [expr {100.0 * $unannotated / max(1, $annotated + $unannotated)}]
  puts [format "power: %d pins take the workload's activity, %d (%.2f%%) have none" $annotated $unannotated $share]
  if {$share > 1.0} {
    lappend failures [format "%.2f%% of the pins have no activity from the workload" $share]
  }
} else {
  set_power_activity -input -activity 0 -duty 0
  set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5 -clock core_clk
  set flop_outputs [get_pins -hierarchical -filter "direction == output" */QN]
  set_power_activity -pins $flop_outputs -activity 0.5 -duty 0.5 -clock core_clk

  # scan_en opens every clock gate in shift, which the timer's own
  # propagation through the gate's enable does not see.
  set gate_outputs [get_pins -hierarchical */GCLK]
  set_power_activity -pins $gate_outputs -activity 2 -duty 0.5 -clock core_clk
  puts "power: shift activity on [llength $flop_outputs] flop outputs and [llength $gate_outputs] open clock gates"
}

# ----------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------

# Each clock is followed from its port through buffers, inverters and
# clock gates to the clock pins of registers and memories.
proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL)} $master]
}

set clock_of [dict create]
set clock_of_pin [dict create]
set sink_gated [dict create]
set clock_nets [dict create]
set clock_names {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}
foreach clock $clock_names {
  set pending [list [list [[$block findBTerm $clock] getNet] 0]]
  dict set clock_nets $clock {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net gated
    dict lappend clock_nets $clock $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      set master [[$inst getMaster] getName]
      if {[is_register $master] || [[$inst getMaster] isBlock]} {
        dict set clock_of $name $clock
        dict set clock_of_pin "$name/[[$iterm getMTerm] getName]" $clock
        dict set sink_gated $name $gated
        continue
      }
      if {[dict exists $clock_of $name]} {
        continue
      }
      dict set clock_of $name $clock
      set next_gated [expr {$gated || [string match ICG* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next_gated]
        }
      }
    }
  }
}

# Wire and pin load of each clock net, from the timer's own report
set scratch [file join [file dirname $out_file] clock_net.rpt]
set clock_wire_share [dict create]
dict for {clock nets} $clock_nets {
  set wire 0.0
  set pins 0.0
  foreach net $nets {
    report_net -digits 6 [$net getName] > $scratch
    set report [open $scratch]
    set text [read $report]
    close $report
    # A range gives the low and high figure of the pins; the high one counts.
    if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> pin_low pin_high]
        || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap]} {
      error "power: no capacitance in the report of net [$net getName]"
    }
    set pin_cap [expr {$pin_high eq "" ? $pin_low : $pin_high}]
    set wire [expr {$wire + $wire_cap}]
    set pins [expr {$pins + $pin_cap}]
  }
  dict set clock_wire_share $clock [expr {$wire / max(1e-30, $wire + $pins)}]
}
file delete $scratch

# ----------------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------------

proc unit_of {name} {
  set parts [split [regsub -all {\\} $name {}] .]
  if {[llength $parts] <= 2} {
    return [lindex $parts 0]
  }
  return [join [lrange $parts 0 1] .]
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    return [dict get {L LVT R RVT SL SLVT} $vt]
  }
  return memory
}

set scene [sta::cmd_scene]
set parts [dict create]
set leakage_by_vt [dict create]
set register_power [dict create]
set total 0.0
set unclocked {}
proc add {dict_name key value} {
  upvar $dict_name table
  if {[dict exists $table $key]} {
    dict set table $key [expr {[dict get $table $key] + $value}]
  } else {
    dict set table $key $value
  }
}

set cells [get_cells -hierarchical *]
foreach cell $cells {
  set name [string map {\\ {}} [get_full_name $cell]]
  set master [get_property $cell ref_name]
  set memory [string match fake* $master]
  lassign [sta::instance_power $cell $scene] internal switching leakage all
  set total [expr {$total + $all}]
  add leakage_by_vt [vt_of $master] $leakage
  if {$memory} {
    add parts "memories, Liberty" $all
    if {![dict exists $clock_of $name]} {
      lappend unclocked $name
    }
  } elseif {[string match spare_* $name]} {
    # Spare cells, flops too, are tied and take leakage alone.
    add parts "spare cells" $all
  } elseif {[is_register $master]} {
    if {![dict exists $clock_of $name]} {
      lappend unclocked $name
    }
    dict set register_power $name [list $cell $internal $switching $leakage]
  } elseif {[dict exists $clock_of $name]} {
    set clock [dict get $clock_of $name]
    set wire_share [dict get $clock_wire_share $clock]
    add parts "$clock: buffers and gates" [expr {$internal + $leakage}]
    add parts "$clock: wires" [expr {$switching * $wire_share}]
    add parts "$clock: sink pin load" [expr {$switching * (1.0 - $wire_share)}]
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    add parts "fill, decap and taps" $all
  } else {
    add parts "combinational logic and buffers" $all
  }
}
# The clock pins of a sink that no clock reaches would have no part.
if {[llength $unclocked] > 0} {
  puts "POWER BREAKDOWN FAIL: [llength $unclocked] registers or memories reached by no clock, first [lindex $unclocked 0]"
  exit 1
}

# ----------------------------------------------------------------------
# Clock pins of registers and memories
# ----------------------------------------------------------------------

# A register's or memory's power with every pin but its clock held still
# is what its clock pins take. The data pins are stopped only now, since
# the logic behind them has been counted.
set register_rates [dict create]
set data_pins {}
dict for {name figures} $register_power {
  set cell [lindex $figures 0]
  set clock_density 0.0
  set output_density 0.0
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_clock]} {
      set clock_density [lindex [get_property $pin activity] 0]
    } elseif {$direction eq "output"} {
      set output_density [lindex [get_property $pin activity] 0]
      lappend data_pins $pin
    } elseif {$direction eq "input"} {
      lappend data_pins $pin
    }
  }
  dict set register_rates $name [list $clock_density $output_density]
}
set memories {}
foreach cell $cells {
  if {[string match fake* [get_property $cell ref_name]]} {
    lappend memories $cell
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock] && [get_property $pin direction] in {input output}} {
        lappend data_pins $pin
      }
    }
  }
}
set_power_activity -pins $data_pins -activity 0 -duty 0

# A register file has a clock pin on each port, with equal energy for
# each edge in its view, so the two share its clock power by their rates.
set units [dict create]
foreach cell $memories {
  set name [string map {\\ {}} [get_full_name $cell]]
  lassign [sta::instance_power $cell $scene] internal
  set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
  set rates {}
  set all_rates 0.0
  foreach pin $clock_pins {
    set rate [lindex [get_property $pin activity] 0]
    lappend rates $rate
    set all_rates [expr {$all_rates + $rate}]
  }
  foreach pin $clock_pins rate $rates {
    set pin_name [get_property $pin lib_pin_name]
    if {![dict exists $clock_of_pin $name/$pin_name]} {
      puts "POWER BREAKDOWN FAIL: no clock reaches $name/$pin_name"
      exit 1
    }
    set share [expr {$all_rates > 0 ? $internal * $rate / $all_rates : 0.0}]
    set clock [dict get $clock_of_pin $name/$pin_name]
    add parts "$clock: memory clock pins" $share
    add parts "memories, Liberty" [expr {-$share}]
  }
}
dict for {name figures} $register_power {
  lassign $figures cell internal switching leakage
  lassign [sta::instance_power $cell $scene] clock_internal
  set clock [dict get $clock_of $name]
  add parts "$clock: register clock pins" $clock_internal
  add parts "registers, data" [expr {$internal - $clock_internal + $switching + $leakage}]

  # Changes of the output per clocked cycle; a register loads on a cycle
  # where its value changes.
  lassign [dict get $register_rates $name] clock_density output_density
  set cycles [expr {$clock_density / 2.0}]
  set changes [expr {min($cycles, $output_density)}]
  set unit [unit_of $name]
  if {![dict exists $units $unit]} {
    dict set units $unit [dict create registers 0 gated 0 rare 0 cycles 0.0 changes 0.0 pin_power 0.0 idle_power 0.0]
  }
  set figures [dict get $units $unit]
  dict incr figures registers
  if {[dict get $sink_gated $name]} {
    dict incr figures gated
  }
  if {$cycles > 0 && $changes < 0.05 * $cycles} {
    dict incr figures rare
  }
  dict set figures cycles [expr {[dict get $figures cycles] + $cycles}]
  dict set figures changes [expr {[dict get $figures changes] + $changes}]
  dict set figures pin_power [expr {[dict get $figures pin_power] + $clock_internal}]
  if {$cycles > 0} {
    dict set figures idle_power [expr {[dict get $figures idle_power] + $clock_internal * (1.0 - $changes / $cycles)}]
  }
  dict set units $unit $figures
}

# ----------------------------------------------------------------------
# Memories' fixed figures
# ----------------------------------------------------------------------

# The specification's fixed power of each memory comes on top of its
# Liberty power, as in the sign-off figure.
set fixed 0.0
set limits [open $::env(POWER_LIMITS)]
set in_section 0
set fixed_mw [dict create]
while {[gets $limits line] >= 0} {
  if {[regexp {^\[(.*)\]} $line -> section]} {
    set in_section [expr {$section eq "power.macro_mw"}]
  } elseif {$in_section && [regexp {^(\w+)\s*=\s*([0-9.]+)} $line -> macro mw]} {
    dict set fixed_mw $macro $mw
  }
}
close $limits
if {[dict size $fixed_mw] == 0} {
  lappend failures "no fixed memory figures in $::env(POWER_LIMITS)"
}
foreach cell $memories {
  set master [get_property $cell ref_name]
  if {![dict exists $fixed_mw $master]} {
    lappend failures "no fixed figure for memory $master"
  } else {
    set fixed [expr {$fixed + [dict get $fixed_mw $master] * 1e-3}]
  }
}
if {$mode eq "func"} {
  dict set parts "memories, fixed figures" $fixed
  set total [expr {$total + $fixed}]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set out [open $out_file w]
puts $out "# Power by part, corner $corner, mode $mode"
puts $out "part\tmw"
puts ""
puts "power by part, corner $corner, mode $mode"
puts [format "  %-36s %10s %7s" part mW share]
set sum 0.0
foreach part [lsort [dict keys $parts]] {
  set value [dict get $parts $part]
  set sum [expr {$sum + $value}]
  puts [format "  %-36s %10.3f %6.1f%%" $part [expr {$value * 1e3}] [expr {100.0 * $value / $total}]]
  puts $out [format "%s\t%.4f" $part [expr {$value * 1e3}]]
}
puts [format "  %-36s %10.3f" total [expr {$total * 1e3}]]
puts $out [format "total\t%.4f" [expr {$total * 1e3}]]
if {abs($sum - $total) > 1e-6 * $total} {
  lappend failures "the parts add to [expr {$sum * 1e3}] mW, not [expr {$total * 1e3}] mW"
}

puts ""
puts "leakage by threshold voltage, corner $corner"
puts $out "# Leakage by threshold voltage\nvt\tmw"
foreach vt [lsort [dict keys $leakage_by_vt]] {
  set value [dict get $leakage_by_vt $vt]
  puts [format "  %-8s %10.4f mW" $vt [expr {$value * 1e3}]]
  puts $out [format "%s\t%.5f" $vt [expr {$value * 1e3}]]
}

set leakage 0.0
dict for {vt value} $leakage_by_vt {
  set leakage [expr {$leakage + $value}]
}
puts [format "  %-8s %10.4f mW" total [expr {$leakage * 1e3}]]
if {[info exists ::env(POWER_LEAKAGE_MAX_MW)] && $::env(POWER_LEAKAGE_MAX_MW) ne ""} {
  if {$leakage * 1e3 > $::env(POWER_LEAKAGE_MAX_MW)} {
    lappend failures [format "leakage %.4f mW at %s, over its bound of %s mW" [expr {$leakage * 1e3}] $corner $::env(POWER_LEAKAGE_MAX_MW)]
  }
}

puts ""
puts "registers by unit, corner $corner, mode $mode"
puts [format "  %-28s %9s %7s %8s %10s %10s %10s" unit registers gated "rare" "idle" "pins mW" "idle mW"]
puts $out "# Registers by unit\nunit\tregisters\tgated\trare\tidle_share\tclock_pin_mw\tidle_pin_mw"
foreach unit [lsort [dict keys $units]] {
  set figures [dict get $units $unit]
  set cycles [dict get $figures cycles]
  set idle [expr {$cycles > 0 ? 1.0 - [dict get $figures changes] / $cycles : 0.0}]
  puts [format "  %-28s %9d %7d %8d %9.1f%% %10.3f %10.3f" $unit [dict get $figures registers] \
    [dict get $figures gated] [dict get $figures rare] [expr {100.0 * $idle}] \
    [expr {[dict get $figures pin_power] * 1e3}] [expr {[dict get $figures idle_power] * 1e3}]]
  puts $out [format "%s\t%d\t%d\t%d\t%.4f\t%.4f\t%.4f" $unit [dict get $figures registers] \
    [dict get $figures gated] [dict get $figures rare] $idle \
    [expr {[dict get $figures pin_power] * 1e3}] [expr {[dict get $figures idle_power] * 1e3}]]
}
close $out

puts ""
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "POWER BREAKDOWN FAIL: $failure"
  }
  exit 1
}
puts "POWER BREAKDOWN PASS: corner $corner, mode $mode, [format %.3f [expr {$total * 1e3}]] mW"
