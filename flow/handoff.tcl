# ----------------------------------------------------------------------
# handoff.tcl   Timing view, parasitics and constraints of one corner
# ----------------------------------------------------------------------

# Each corner is written in a session of its own: with both loaded, the
# fast view takes the slow corner's clock-to-output and hides hold at
# the top level.

set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set corner     $::env(HANDOFF_CORNER)
set top        $::env(DESIGN_TOP)
set out_dir    $::env(HANDOFF_DIR)
set view_dir   $out_dir/views

set kit_corner [dict get {slow SS fast FF} $corner]

# ----------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------

define_corners $corner
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib]
}
foreach macro $::env(DESIGN_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------
# Routed design and parasitics
# ----------------------------------------------------------------------

read_db $::env(STAGE_INPUT)

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${top}_$corner.spef
read_spef $out_dir/${top}_$corner.spef

# ----------------------------------------------------------------------
# Functional constraints
# ----------------------------------------------------------------------

# Read once the wires are in, so that each port budget takes its
# reference register from the extracted tree. The view constraints have
# no driving cell, whose delay would be counted into every arc.
set ::clock_tree_built 1
read_sdc -mode func $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

write_timing_model -scene $corner -library_name ${top}_$corner $out_dir/${top}_$corner.lib

# Port arcs of the routed design, against which the view is checked
source $::env(FLOW_DIR)/port_arcs.tcl

set table [open $view_dir/ports_$corner.txt w]
foreach {check group} [dict get $port_checks $corner] {
  set row [port_arc $check [get_ports "$group\[*\]"] $corner]
  if {[llength $row] == 0} {
    error "handoff: no $check path on $group at $corner"
  }
  puts $table [format "%-6s %-20s %9.2f %9.2f" $check {*}$row]
}
close $table

# ----------------------------------------------------------------------
# Shift constraints
# ----------------------------------------------------------------------

# The shift mode gets a scene and its parasitics before its constraints
# are read, so that their budgets find the tree as the functional ones
# do. A scene made after read_spef has no wires of its own.
set_mode shift
define_scene shift_$corner -mode shift -liberty [lmap lib [get_libs *] {get_name $lib}]
read_spef -corner shift_$corner $out_dir/${top}_$corner.spef
read_sdc -mode shift $::env(HANDOFF_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func

# ----------------------------------------------------------------------
# Constraints as timed, and the clock at each reference register
# ----------------------------------------------------------------------

# The written constraints name the register that each port budget
# counts from. Its early and late clock arrival at this corner turn the
# budgets into plain port delays (flow/handoff_sdc.tcl).
set arrivals [open $view_dir/arrivals_$corner.txt w]
foreach {mode scene} [list func $corner shift shift_$corner] {
  set written $view_dir/written_${mode}_$corner.sdc
  write_sdc -mode $mode -digits 4 $written

  set file [open $written]
  set references {}
  foreach line [split [read $file] \n] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pattern]} {
      dict set references $clock $pattern 1
    }
  }
  close $file

  dict for {clock patterns} $references {
    if {[dict size $patterns] != 1} {
      error "handoff: $mode budgets of $clock count from [dict size $patterns] registers"
    }
    set pattern [lindex [dict keys $patterns] 0]
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pattern]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "handoff: no rising $clock arrival at $pattern in $mode"
    }
    puts $arrivals [format "%-6s %-9s %10.4f %10.4f %s" $mode $clock $early $late $pattern]
  }
}
close $arrivals

puts "handoff: $corner view, parasitics and constraints written"
