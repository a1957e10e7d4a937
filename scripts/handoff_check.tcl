# ----------------------------------------------------------------------
# handoff_check.tcl   Hand-off views read together as the chip reads them
# ----------------------------------------------------------------------

set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef
set top        $::env(DESIGN_TOP)
set macros     $::env(DESIGN_MACROS)
set view_dir   $::env(HANDOFF_DIR)
set work_dir   $::env(HANDOFF_CHECK_DIR)
set chip       ${top}_chip
set corners    {slow SS fast FF}
set modes      {func shift}

file mkdir $work_dir

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

set tech_lef_file $lef_dir/asap7_tech_1x_201209.lef
set lef_file      $view_dir/$top.lef
set gds_file      $view_dir/$top.gds
set netlist_file  $view_dir/$top.v
set view_files    [list $lef_file $gds_file $netlist_file]
foreach {corner kit_corner} $corners {
  set liberty_file($corner) $view_dir/${top}_$corner.lib
  set spef_file($corner)    $view_dir/${top}_$corner.spef
  set routed_file($corner)  $view_dir/views/ports_$corner.txt
  lappend view_files $liberty_file($corner) $spef_file($corner) $routed_file($corner)
}
foreach mode $modes {
  foreach {corner kit_corner} $corners {
    set sdc_file($mode,$corner) $view_dir/${mode}_$corner.sdc
    lappend view_files $sdc_file($mode,$corner)
  }
  set internal_file($mode) $view_dir/${mode}_internal.sdc
  lappend view_files $internal_file($mode)
}

# A case under tests/cases changes the views before they are read.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set rows   {}
set faults 0

proc result {view item outcome} {
  lappend ::rows [list $view $item $outcome]
  if {$outcome ne "pass"} {
    incr ::faults
  }
}

# Runs one reading step and returns its warnings and errors, so that a
# view that reads with a complaint does not pass.
proc read_view {script} {
  set ::read_error  ""
  set ::read_script $script
  with_output_to_variable text {
    if {[catch {uplevel #0 $::read_script} message]} {
      set ::read_error $message
    }
  }
  puts -nonewline $text
  set complaints [lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR)}]
  if {$::read_error ne "" && [llength $complaints] == 0} {
    puts "\[ERROR\] $::read_error"
    lappend complaints $::read_error
  }
  return $complaints
}

proc read_result {view item complaints} {
  if {[llength $complaints] == 0} {
    result $view $item pass
  } else {
    result $view $item "FAIL, [llength $complaints] complaints, first: [lindex $complaints 0]"
  }
}

proc verdict {} {
  puts ""
  puts "Hand-off views, read as the chip reads them"
  puts [format "%-36s %-28s %s" view item result]
  foreach row $::rows {
    puts [format "%-36s %-28s %s" {*}$row]
  }
  if {$::faults > 0} {
    puts "HANDOFF VIEWS FAIL ($::faults)"
    exit 1
  }
  puts "HANDOFF VIEWS PASS"
  exit 0
}

set missing {}
foreach file $view_files {
  if {![file exists $file]} {
    lappend missing $file
  }
}
foreach file $missing {
  result [file tail $file] present "FAIL, missing"
}
if {[llength $missing] > 0} {
  verdict
}

# ----------------------------------------------------------------------
# Abstract and stream
# ----------------------------------------------------------------------

# The kit's cells and memories are read beside the block, as the chip
# does for its own cells; the flat netlist below is placed on them.
read_result [file tail $lef_file] read [read_view {
  read_lef $tech_lef_file
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }
  read_lef $lef_file
}]

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  result [file tail $lef_file] "macro $top" "FAIL, not in the LEF"
  verdict
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set block_width  [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]

set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    dict set signal_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
result [file tail $lef_file] "[dict size $signal_pins] signal pins" [expr {[dict size $signal_pins] ? "pass" : "FAIL, none"}]
if {[lsort $supply_pins] eq {VDD VSS}} {
  result [file tail $lef_file] "supply pins VDD, VSS" pass
} else {
  result [file tail $lef_file] "supply pins" "FAIL, [join $supply_pins {, }]"
}

if {[catch {exec python3 [file dirname [info script]]/handoff_gds.py $gds_file $top $block_width $block_height} message]} {
  result [file tail $gds_file] "outline of the abstract" "FAIL, [lindex [split $message \n] end]"
} else {
  puts $message
  result [file tail $gds_file] "outline of the abstract" pass
}

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# The kit's libraries are read beside the block's, as the chip reads
# them for its own cells, and the flat netlist below is timed with them.
# Each mode and corner gets a scene of its own, which takes its
# libraries by name, so they are read without corners. The timer then
# notes for each library that the other corner's has the same cells.
foreach {corner kit_corner} $corners {
  set complaints [read_view [list read_liberty $liberty_file($corner)]]
  read_result [file tail $liberty_file($corner)] read [lsearch -all -inline -not $complaints {*STA-9719*}]
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
source $platform/liberty_suppressions.tcl

# Pins and arcs of each corner's cell against the abstract
foreach {corner kit_corner} $corners {
  set view [file tail $liberty_file($corner)]
  set cell [lindex [get_lib_cells -quiet ${top}_$corner/$top] 0]
  if {$cell eq ""} {
    result $view "cell $top" "FAIL, not in the library"
    continue
  }
  set absent {}
  foreach {name direction} $signal_pins {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL"} {
      lappend absent $name
    } elseif {[get_property [get_lib_pins ${top}_$corner/$top/$name] direction] ne $direction} {
      lappend absent "$name ($direction in the LEF)"
    }
  }
  set extra {}
  foreach lib_pin [get_lib_pins ${top}_$corner/$top/*] {
    set name [get_name $lib_pin]
    if {![dict exists $signal_pins $name] && ![regexp {^(VDD|VSS)$} $name]} {
      lappend extra $name
    }
  }
  if {[llength $absent] == 0 && [llength $extra] == 0} {
    result $view "pins of the LEF" pass
  } else {
    result $view "pins of the LEF" "FAIL, missing [llength $absent] ([lrange $absent 0 3]), extra [llength $extra] ([lrange $extra 0 3])"
  }

  foreach set [$cell timing_arc_sets] {
    set role [$set role]
    if {$role in {setup hold}} {
      dict lappend arcs($corner) [[$set to] name] $role
    } elseif {$role eq "Reg Clk to Q"} {
      dict lappend arcs($corner) [[$set to] name] output
    } elseif {$role eq "max clock tree path"} {
      dict lappend arcs($corner) [[$set to] name] tree
    }
  }
}

# ----------------------------------------------------------------------
# Block as a cell of the chip
# ----------------------------------------------------------------------

# The chip's netlist is one instance of the block, each pin on a port
# of the same name, so that the block's constraints read unchanged.
set buses {}
foreach name [dict keys $signal_pins] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [dict get $signal_pins [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set chip_file $work_dir/$chip.v
set file [open $chip_file w]
puts $file "module $chip ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  $top u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file

read_result "$chip.v" "link on the timing views" [read_view {
  read_verilog $chip_file
  link_design $chip
}]

# The port delays of a hand-off file hold at its own corner, so each
# mode and corner is a mode of the session with one scene.
set scenes {}
foreach mode $modes {
  foreach {corner kit_corner} $corners {
    set scene ${mode}_$corner
    set corner_libs [lmap lib [get_libs [list *_${kit_corner}_* ${top}_$corner]] {get_name $lib}]
    set_mode $scene
    define_scene $scene -mode $scene -liberty [concat $corner_libs $macros]
    lappend scenes $scene $mode $corner
  }
}

foreach {scene mode corner} $scenes {
  read_result [file tail $sdc_file($mode,$corner)] "read on the timing view" \
    [read_view [list read_sdc -mode $scene $sdc_file($mode,$corner)]]
}
set_mode func_slow

# Clock pins, and the pins that the functional mode holds constant,
# need no data arc.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set file [open $sdc_file(func,slow)]
set held_ports [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} [read $file]]
close $file
set held_ports [lmap {line port} $held_ports {set port}]

# Port arcs of the timing view against those of the routed design at
# the same corner
source $::env(FLOW_DIR)/port_arcs.tcl

set arc_rows {}
foreach {corner kit_corner} $corners {
  set file [open $routed_file($corner)]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line check port routed_arc routed_slack
    set model [port_arc $check [get_ports $port] func_$corner]
    if {[llength $model] == 0} {
      result [file tail $liberty_file($corner)] "$check $port" "FAIL, no path on the timing view"
      continue
    }
    lassign $model - model_arc model_slack
    lappend arc_rows [format "  %-6s %-20s %-6s %9.1f %9.1f %7.1f %9.1f %9.1f" $check $port $kit_corner \
      $model_arc $routed_arc [expr {$model_arc - $routed_arc}] $model_slack $routed_slack]
  }
  close $file
}

# ----------------------------------------------------------------------
# Block flat, from its netlist and parasitics
# ----------------------------------------------------------------------

# The same session then takes the block's own netlist in place of the
# chip's, which drops the constraints read so far, as the timer says.
# The session keeps the chip's design name, against which the timer
# then compares each SPEF's.
set complaints [read_view {
  read_verilog $netlist_file
  link_design $top
}]
read_result [file tail $netlist_file] link [lsearch -all -inline -not $complaints {*ORD-2100*}]

# The kit's FF library lacks four arcs of its SS twin (XOR2 and XNOR2,
# A to Y), which the timer reports when it first times both corners.
foreach {scene mode corner} $scenes {
  set complaints [read_view [list read_spef -corner $scene $spef_file($corner)]]
  read_result [file tail $spef_file($corner)] "read for $scene" [lsearch -all -inline -not -regexp $complaints {STA-9785|STA-1122}]
}
foreach {scene mode corner} $scenes {
  read_result "[file tail $sdc_file($mode,$corner)], [file tail $internal_file($mode)]" "read on the netlist" [read_view {
    read_sdc -mode $scene $sdc_file($mode,$corner)
    read_sdc -mode $scene $internal_file($mode)
  }]
}

# Ports of the netlist that reach no cell have no arc to look for.
set open_ports {}
foreach name [dict keys $signal_pins] {
  set net [get_nets -quiet -of_objects [get_ports $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
    lappend open_ports $name
  }
}

# Worst slack of a scene and the ends of its path
proc worst_path {scene delay} {
  set worst ""
  foreach end [find_timing_paths -scenes $scene -path_delay $delay] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return [format "%7.1f %s to %s" [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

set flat_slacks {}
foreach {scene mode corner} $scenes {
  foreach delay {max min} {
    lappend flat_slacks [format "%-11s %-5s %s" $scene [dict get {max setup min hold} $delay] [worst_path $scene $delay]]
  }
}

# ----------------------------------------------------------------------
# Arcs of every pin
# ----------------------------------------------------------------------

# Each input that reaches a cell needs a setup arc at both corners, each
# output a clock-to-output arc and each clock its tree delay.
foreach {corner kit_corner} $corners {
  if {![info exists arcs($corner)]} {
    continue
  }
  set lacking {}
  foreach {name direction} $signal_pins {
    if {$name in $open_ports || $name in $held_ports} {
      continue
    }
    set found [expr {[dict exists $arcs($corner) $name] ? [dict get $arcs($corner) $name] : {}}]
    set wanted [expr {$name in $clock_ports ? "tree" : ($direction eq "input" ? "setup" : "output")}]
    if {$wanted ni $found} {
      lappend lacking "$name $wanted"
    }
  }
  set view [file tail $liberty_file($corner)]
  if {[llength $lacking] == 0} {
    result $view "arc on every connected pin" pass
  } else {
    result $view "arc on every connected pin" "FAIL, [llength $lacking] missing ([lrange $lacking 0 3])"
  }
}

puts ""
puts "Ports that reach no cell in the netlist: [llength $open_ports], [lrange [lsort -dictionary $open_ports] 0 3] and more"
puts "Pins held constant in the functional mode: $held_ports"
puts "Flat worst slack, ps, without on-chip derates:"
foreach line $flat_slacks {
  puts "  $line"
}
puts ""
puts "Port arcs, ps: timing view against the routed design"
puts [format "  %-6s %-20s %-6s %9s %9s %7s %9s %9s" check port corner view routed diff "slack v" "slack r"]
foreach line $arc_rows {
  puts $line
}

verdict
