# ----------------------------------------------------------------------
# scan_swap.tcl   Every flop swapped for its scan twin
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl

# The constraints were read before the swap and name the old flops, so
# their exceptions drop out here; every later stage reads them afresh.
suppress_message STA 3294

set db       [ord::get_db]
set block    [ord::get_db_block]
set out_dir  $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------

# DFFHQN and DFFLQN keep their drive and flavour as SDFH and SDFL. Both
# scan flops have QN alone, which DFF*QN shares, so the data path keeps
# its polarity. A flop with Q alone (DFF*Qx4) gets an inverter ahead of
# D, so that its QN gives what its Q gave.
proc scan_twin {master_name} {
  if {[regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavour]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$flavour 0]
  }
  if {[regexp {^DFF(H|L)Qx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavour]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$flavour 1]
  }
  return {}
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped    0
set inverted   0
set by_master  [dict create]
foreach inst $flops {
  set old_master [$inst getMaster]
  set twin [scan_twin [$old_master getName]]
  if {$twin eq ""} {
    error "scan_swap: no scan twin for [$old_master getName] ([$inst getName])"
  }
  lassign $twin twin_name needs_inverter
  set new_master [$db findMaster $twin_name]
  if {$new_master eq "NULL"} {
    error "scan_swap: $twin_name is not in the libraries"
  }

  # The new flop takes the old one's name and nets.
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__scan_swap"
  set flop [odb::dbInst_create $block $new_master $name]
  odb::dbInst_destroy $inst

  if {[dict exists $nets CLK]} {
    [$flop findITerm CLK] connect [dict get $nets CLK]
  }
  [$flop findITerm SE] connect $scan_enable
  foreach output {QN Q} {
    if {[dict exists $nets $output]} {
      [$flop findITerm QN] connect [dict get $nets $output]
      break
    }
  }

  set data [dict get $nets D]
  if {$needs_inverter} {
    set flavour [lindex [split $twin_name _] end]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavour] "${name}__d_inv"]
    set inverted_net [odb::dbNet_create $block "${name}__d_n"]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted_net
    set data $inverted_net
    incr inverted
  }
  [$flop findITerm D] connect $data

  dict incr by_master $twin_name
  incr swapped
}

puts "scan_swap: $swapped flops swapped, $inverted behind a new inverter"
dict for {name count} $by_master {
  puts [format "  %-24s %6d" $name $count]
}

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db  $out_dir/scan_swap.odb
write_def $out_dir/scan_swap.def
write_netlist $out_dir/scan_swap.v

report_stage_summary scan_swap
