# ----------------------------------------------------------------------
# hold_split.tcl   Hold buffers by the paths that they pad
# ----------------------------------------------------------------------

# Hold is judged at the fast corner alone, with the shift constraints for
# the scan hops and the functional ones for the data paths, so that no
# slow-corner figure mixes in. Three sets of wires are compared on every
# scan hop: the placement estimate that the clock tree stage repairs on,
# the extraction of the flow's repair round, and sign-off's SPEF
# (HOLD_SIGNOFF_SPEF) where it is given.

# Port budgets count from the built tree, as in the flow's later stages.
set ::clock_tree_built 1

set uncertainty_ps  8.0
set bound           [expr {[info exists ::env(HOLD_BUFFER_MAX)] ? $::env(HOLD_BUFFER_MAX) : ""}]
set report_file     [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : ""}]
set chain_file      $::env(HOLD_CHAINS)
set signoff_spef    [expr {[info exists ::env(HOLD_SIGNOFF_SPEF)] ? $::env(HOLD_SIGNOFF_SPEF) : ""}]

proc fail {message} {
  puts "hold_split: $message"
  puts "HOLD SPLIT FAIL"
  exit 1
}

# ----------------------------------------------------------------------
# Design at the fast corner
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
if {[catch {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*] 0]
    }
  }
  foreach macro $::env(DESIGN_MACROS) {
    read_liberty $lib_dir/$macro.lib
  }
  source [file join [file dirname [info script]] layout_load.tcl]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set fast_libs [concat [lmap lib [get_libs *_FF_*] {get_name $lib}] $::env(DESIGN_MACROS)]
  read_sdc -mode func $::env(HOLD_FUNC_SDC)
  define_scene func_fast -mode func -liberty $fast_libs
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::env(HOLD_SHIFT_SDC)
  define_scene shift_fast -mode shift -liberty $fast_libs
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
} message]} {
  fail "cannot load the design: $message"
}
if {$signoff_spef ne "" && ![file readable $signoff_spef]} {
  fail "no sign-off parasitics at $signoff_spef"
}
if {![file readable $chain_file]} {
  fail "no chain list at $chain_file"
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Loads behind a net, through buffers and inverters
proc sinks_behind {net} {
  set sinks {}
  set ports 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[llength [$current getBTerms]] > 0} {
      incr ports
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $ports]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return [get_pins -quiet [pin_name $iterm]]
}

proc clock_of {iterm} {
  set pin [sta_pin $iterm]
  if {$pin eq ""} {
    return ""
  }
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# ----------------------------------------------------------------------
# Hold buffers by what they pad
# ----------------------------------------------------------------------

set classes {scan data_one_clock other}
foreach class $classes {
  set class_count($class) 0
  set class_area($class) 0.0
}
set hold_total 0
set hold_area  0.0
set data_endpoints [dict create]
set other_detail [dict create]

foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr hold_total
  set area [microns_squared [$inst getMaster]]
  set hold_area [expr {$hold_area + $area}]
  set net [output_net $inst]
  if {$net eq "NULL"} {
    fail "hold buffer [$inst getName] drives no net"
  }
  lassign [sinks_behind $net] sinks ports
  if {[llength $sinks] == 0 && $ports == 0} {
    fail "hold buffer [$inst getName] reaches no load"
  }
  set kinds {}
  foreach sink $sinks {
    set master [[$sink getInst] getMaster]
    set pin [[$sink getMTerm] getName]
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
      lappend kinds scan
    } elseif {[$master isBlock]} {
      lappend kinds memory
    } elseif {[$master isSequential] && $pin eq "D"} {
      lappend kinds data
      dict set data_endpoints [pin_name $sink] $sink
    } elseif {[$master isSequential]} {
      lappend kinds register_other_pin
    } else {
      lappend kinds logic
    }
  }
  if {$ports > 0} {
    lappend kinds port
  }
  set kinds [lsort -unique $kinds]
  if {$kinds eq "scan" || $kinds eq "data"} {
    set class $kinds
  } else {
    set class other
    set detail [join $kinds +]
    dict incr other_detail $detail
  }
  lappend hold_class($class) [list $inst $sinks $area]
}

# A data endpoint counts as within one clock when its worst hold path at
# the fast corner starts at a register of the endpoint's own clock.
set one_clock [dict create]
dict for {name sink} $data_endpoints {
  set paths [find_timing_paths -to [sta_pin $sink] -path_delay min -group_path_count 1]
  set start_clock ""
  foreach path $paths {
    set clock [get_property $path startpoint_clock]
    if {$clock ne ""} {
      set start_clock [get_name $clock]
    }
  }
  if {$start_clock ne "" && $start_clock in [clock_of [[$sink getInst] findITerm CLK]]} {
    dict set one_clock $name 1
  }
}

foreach class {scan data other} {
  if {![info exists hold_class($class)]} {
    continue
  }
  foreach entry $hold_class($class) {
    lassign $entry inst sinks area
    set target $class
    if {$class eq "data"} {
      set target data_one_clock
      foreach sink $sinks {
        if {![dict exists $one_clock [pin_name $sink]]} {
          set target other
        }
      }
      if {$target eq "other"} {
        dict incr other_detail data_across_clocks
      }
    }
    incr class_count($target)
    set class_area($target) [expr {$class_area($target) + $area}]
  }
}

# ----------------------------------------------------------------------
# Scan hops from the chain list
# ----------------------------------------------------------------------

set flop_by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flop_by_name [string map {\\ ""} [$inst getName]] $inst
  }
}

set hops {}
set chains {}
set handle [open $chain_file]
set previous ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> number clock length]} {
    set previous ""
    lappend chains [list $number $clock $length {}]
    continue
  }
  set name [string trim $line]
  if {![dict exists $flop_by_name $name] || [llength $chains] == 0} {
    close $handle
    fail "chain list names $name, which is no scan flop of the layout"
  }
  set flop [dict get $flop_by_name $name]
  lset chains end 3 [concat [lindex $chains end 3] [list $flop]]
  if {$previous ne ""} {
    lappend hops [list $previous $flop]
  }
  set previous $flop
}
close $handle
set chain_count [llength $chains]
if {[llength $hops] == 0} {
  fail "the chain list at $chain_file holds no hop"
}

# Each chain runs from its scan input port to its scan output port, on
# one clock, with the length that the list gives, and ends on no
# synchronizer first stage.
proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$port in [lmap bterm [$current getBTerms] {$bterm getName}]} {
      return 1
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [output_net [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return 0
}

proc driven_from_port {net port} {
  while {$net ne "NULL"} {
    if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [input_net [$driver getInst]]
  }
  return 0
}

set_mode func
foreach chain $chains {
  lassign $chain number clock length flops
  if {[llength $flops] != $length} {
    fail "chain $number lists [llength $flops] flops, its header $length"
  }
  if {![driven_from_port [[[lindex $flops 0] findITerm SI] getNet] "scan_in\[$number\]"]} {
    fail "the first flop of chain $number is not driven from scan_in\[$number\]"
  }
  if {![reaches_port [[[lindex $flops end] findITerm QN] getNet] "scan_out\[$number\]"]} {
    fail "the last flop of chain $number does not reach scan_out\[$number\]"
  }
  if {[regexp {\.stage1(\[[0-9]+\])?\$} [string map {\\ ""} [[lindex $flops end] getName]]]} {
    fail "chain $number ends on the synchronizer first stage [[lindex $flops end] getName]"
  }
  foreach flop $flops {
    if {$clock ni [clock_of [$flop findITerm CLK]]} {
      fail "[$flop getName] of chain $number is not clocked by $clock"
    }
  }
}

# The tree above a clock pin: its leaf driver and the clock gates on the
# way to the port
proc tree_above {iterm} {
  global tree_cache
  set net [$iterm getNet]
  set key [$net getName]
  if {[info exists tree_cache($key)]} {
    return $tree_cache($key)
  }
  set driver [driver_of $net]
  set leaf [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
  set gates {}
  set current $net
  while {$current ne "NULL"} {
    set driver [driver_of $current]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
      set current [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set current [input_net $inst]
    } else {
      break
    }
  }
  set tree_cache($key) [list $leaf $gates]
  return $tree_cache($key)
}

# Each hop: hold buffers between the launch QN and the capture SI, the
# trees above both, and the clock and data figures at the fast corner
set hop_rows {}
set leaf_crossings 0
set gate_crossings 0
set padded_hops 0
foreach hop $hops {
  lassign $hop launch capture
  set si [$capture findITerm SI]
  set net [$si getNet]
  set buffers 0
  while {1} {
    if {$net eq "NULL"} {
      fail "the SI of [$capture getName] is open"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "the SI of [$capture getName] has no driver"
    }
    set inst [$driver getInst]
    if {$inst eq $launch} {
      break
    }
    if {![is_buffer $inst]} {
      fail "the SI of [$capture getName] is not driven by [$launch getName], as the chain list has it, but by [$inst getName]"
    }
    if {[is_hold_buffer $inst]} {
      incr buffers
    }
    set net [input_net $inst]
  }
  lassign [tree_above [$launch findITerm CLK]] launch_leaf launch_gates
  lassign [tree_above [$capture findITerm CLK]] capture_leaf capture_gates
  set crosses_leaf [expr {$launch_leaf ne $capture_leaf}]
  set crosses_gate [expr {$launch_gates ne $capture_gates}]
  incr leaf_crossings $crosses_leaf
  incr gate_crossings $crosses_gate
  if {$buffers > 0} {
    incr padded_hops
  }
  lappend hop_rows [list $launch $capture $buffers $crosses_leaf $crosses_gate]
}

# Data and memory endpoints of the functional mode, for the correlation
# of each class of path
set data_pins {}
set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDF* [$master getName]]} {
    set iterm [$inst findITerm D]
    if {[$iterm getNet] ne "NULL"} {
      lappend data_pins [sta_pin $iterm]
    }
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
        set pin [sta_pin $iterm]
        if {$pin ne "" && ![get_property $pin is_clock]} {
          lappend memory_pins $pin
        }
      }
    }
  }
}

# ----------------------------------------------------------------------
# Timing of the hops under each set of wires
# ----------------------------------------------------------------------

proc rise_fall {pin what} {
  set rise [get_property $pin ${what}_rise]
  set fall [get_property $pin ${what}_fall]
  if {[string match *min* $what]} {
    return [expr {min($rise, $fall)}]
  }
  return [expr {max($rise, $fall)}]
}

# The hold slack of a hop is read under the constraints' derates. Its
# clock skew, clock to QN and SI hold requirement are read with the
# derates taken off, since the early and late arrivals at one pin then
# agree and the common part of both trees drops out.
proc hop_slack {capture} {
  return [get_property [get_pins [$capture getName]/SI] slack_min]
}

proc hop_figures {launch capture} {
  global uncertainty_ps
  set launch_clock  [get_pins [$launch getName]/CLK]
  set capture_clock [get_pins [$capture getName]/CLK]
  set capture_si    [get_pins [$capture getName]/SI]
  set launch_at     [get_property $launch_clock arrival_max_rise]
  set capture_at    [get_property $capture_clock arrival_max_rise]
  set q_at          [rise_fall [get_pins [$launch getName]/QN] arrival_min]
  set si_at         [rise_fall $capture_si arrival_min]
  set slack         [get_property $capture_si slack_min]
  set requirement   [expr {$si_at - $slack - $capture_at - $uncertainty_ps}]
  return [list [expr {$capture_at - $launch_at}] [expr {$q_at - $launch_at}] $requirement]
}

proc read_wires {wires} {
  global platform signoff_spef
  switch $wires {
    placement { estimate_parasitics -placement }
    flow      { extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules }
    signoff   { read_spef $signoff_spef }
  }
}

set wire_sets {placement flow}
if {$signoff_spef ne ""} {
  lappend wire_sets signoff
}
foreach wires $wire_sets {
  read_wires $wires
  set_mode shift
  set index 0
  foreach row $hop_rows {
    set slack($wires,$index) [hop_slack [lindex $row 1]]
    incr index
  }
  set_mode func
  set endpoint_slack($wires,data)   [lmap pin $data_pins {get_property $pin slack_min}]
  set endpoint_slack($wires,memory) [lmap pin $memory_pins {get_property $pin slack_min}]
}
set_mode shift
unset_timing_derate
foreach wires $wire_sets {
  read_wires $wires
  set index 0
  foreach row $hop_rows {
    lassign $row launch capture
    set figures($wires,$index) [concat [hop_figures $launch $capture] $slack($wires,$index)]
    incr index
  }
}

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts ""
puts [format "Hold buffers of %s by what they pad" [file tail $::env(STAGE_INPUT)]]
puts [format "%-16s %7s %10s" class count "area um2"]
foreach class $classes {
  puts [format "%-16s %7d %10.1f" $class $class_count($class) $class_area($class)]
}
puts [format "%-16s %7d %10.1f" total $hold_total $hold_area]
puts ""
puts "Other hold buffers by their loads"
dict for {detail count} $other_detail {
  puts [format "  %-40s %7d" $detail $count]
}

set hop_count [llength $hop_rows]
puts ""
puts [format "Scan hops: %d in %d chains, %d padded, %d across leaf drivers, %d across clock gates" \
  $hop_count $chain_count $padded_hops $leaf_crossings $gate_crossings]

# Capture minus launch clock arrival at FF, by bin, with the hold
# buffers of the hops in each bin
set bins {-1e9 -10 -5 0 5 10 20 1e9}
puts ""
puts "Capture minus launch clock at FF, flow's extraction"
puts [format "%-16s %7s %9s %9s" "skew ps" hops padded buffers]
for {set bin 0} {$bin < [llength $bins] - 1} {incr bin} {
  set low  [lindex $bins $bin]
  set high [lindex $bins [expr {$bin + 1}]]
  set count 0
  set padded 0
  set buffers 0
  set index 0
  foreach row $hop_rows {
    set skew [lindex $figures(flow,$index) 0]
    if {$skew >= $low && $skew < $high} {
      incr count
      incr buffers [lindex $row 2]
      if {[lindex $row 2] > 0} {
        incr padded
      }
    }
    incr index
  }
  set label [expr {$low < -1e8 ? "< $high" : ($high > 1e8 ? ">= $low" : "$low to $high")}]
  puts [format "%-16s %7d %9d %9d" $label $count $padded $buffers]
}

# Figures of every hop, by wires: distribution of each
puts ""
puts "Scan hop figures at FF, ps"
puts [format "%-10s %-14s %8s %8s %8s %8s %8s" wires figure min p5 median p95 max]
foreach wires $wire_sets {
  foreach {column label} {0 "clock skew" 1 "clock to QN" 2 "SI hold req" 3 "SI hold slack"} {
    set values {}
    for {set index 0} {$index < $hop_count} {incr index} {
      lappend values [lindex $figures($wires,$index) $column]
    }
    puts [format "%-10s %-14s %8.1f %8.1f %8.1f %8.1f %8.1f" $wires $label \
      [percentile $values 0] [percentile $values 0.05] [percentile $values 0.5] \
      [percentile $values 0.95] [percentile $values 1]]
  }
}

# Hold slack of each set of wires against sign-off's, or against the
# flow's extraction where sign-off's SPEF is not given
set reference [expr {$signoff_spef ne "" ? "signoff" : "flow"}]
puts ""
puts "SI hold slack minus that of the $reference wires, ps"
puts [format "%-10s %8s %8s %8s %8s %8s %8s" wires mean min p5 median p95 max]
foreach wires $wire_sets {
  if {$wires eq $reference} {
    continue
  }
  set values {}
  for {set index 0} {$index < $hop_count} {incr index} {
    lappend values [expr {[lindex $figures($wires,$index) 3] - [lindex $figures($reference,$index) 3]}]
  }
  puts [format "%-10s %8.2f %8.1f %8.1f %8.1f %8.1f %8.1f" $wires [mean $values] \
    [percentile $values 0] [percentile $values 0.05] [percentile $values 0.5] \
    [percentile $values 0.95] [percentile $values 1]]
}

# Every class of hold endpoint: worst slack and the difference from the
# reference wires, with endpoints under 10 ps by each set of wires
set scan_slacks {}
foreach wires $wire_sets {
  set scan_slacks {}
  for {set index 0} {$index < $hop_count} {incr index} {
    lappend scan_slacks $slack($wires,$index)
  }
  set endpoint_slack($wires,scan) $scan_slacks
}
puts ""
# Endpoints within 15 ps of failing by the reference wires count as near
# the margin, where the difference decides a repair.
set near_slack 15.0
puts "Hold slack by endpoint class, ps (differences against the $reference wires; near: under $near_slack ps there)"
puts [format "%-8s %-10s %7s %8s %7s %7s %8s %8s %8s %7s %8s %8s" class wires count worst "< 0" "< 10" "diff p5" "diff p95" "diff max" near "near p99" "near max"]
foreach class {scan data memory} {
  foreach wires $wire_sets {
    set values [lsearch -all -inline -not -exact $endpoint_slack($wires,$class) INF]
    set below_zero 0
    set below_ten 0
    foreach value $values {
      if {$value < 0} { incr below_zero }
      if {$value < 10} { incr below_ten }
    }
    set differences {}
    set near {}
    foreach value $endpoint_slack($wires,$class) base $endpoint_slack($reference,$class) {
      if {[string is double -strict $value] && [string is double -strict $base] && abs($base) < 1e6} {
        lappend differences [expr {$value - $base}]
        if {$base < $near_slack} {
          lappend near [expr {$value - $base}]
        }
      }
    }
    if {[llength $differences] == 0 || [llength $values] == 0} {
      fail "no timed $class endpoint under the $wires wires"
    }
    if {[llength $near] == 0} {
      set near {0}
    }
    puts [format "%-8s %-10s %7d %8.1f %7d %7d %8.1f %8.1f %8.1f %7d %8.1f %8.1f" $class $wires [llength $values] \
      [percentile $values 0] $below_zero $below_ten [percentile $differences 0.05] \
      [percentile $differences 0.95] [percentile $differences 1] [llength $near] \
      [percentile $near 0.99] [percentile $near 1]]
  }
}

# One line per hop for further study
if {$report_file ne ""} {
  set handle [open $report_file w]
  puts $handle "# Written by scripts/hold_split.tcl: one line per scan hop, figures in ps at FF"
  set header "launch\tcapture\thold_buffers\tacross_leaf\tacross_gate"
  foreach wires $wire_sets {
    append header "\t${wires}_skew\t${wires}_clock_to_qn\t${wires}_si_hold_req\t${wires}_si_hold_slack"
  }
  puts $handle $header
  set index 0
  foreach row $hop_rows {
    lassign $row launch capture buffers leaf gate
    set line [join [list [$launch getName] [$capture getName] $buffers $leaf $gate] \t]
    foreach wires $wire_sets {
      append line \t[join [lmap value $figures($wires,$index) {format %.2f $value}] \t]
    }
    puts $handle $line
    incr index
  }
  close $handle
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set counted [expr {$class_count(scan) + $class_count(data_one_clock) + $class_count(other)}]
if {$counted != $hold_total} {
  fail "$counted of $hold_total hold buffers classed"
}
if {$bound ne "" && $hold_total > $bound} {
  puts "HOLD SPLIT FAIL: $hold_total hold buffers, over the bound of $bound"
  exit 1
}
puts "HOLD SPLIT PASS: $hold_total hold buffers[expr {$bound ne "" ? ", bound $bound" : ""}]"
exit 0
