# ----------------------------------------------------------------------
# route.tcl   Global and detailed routing, fill and checks
# ----------------------------------------------------------------------

# Port budgets follow the built tree from the first reading on.
set ::clock_tree_built 1

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/modes.tcl

set block    [ord::get_db_block]
set out_dir  $::env(STAGE_DIR)

source $::env(FLOW_DIR)/pdn_straps.tcl

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The route is judged here: unless it is pending, any overflow stops the
# stage before the detailed router, with the congestion report and the
# database kept.
set congestion_file $out_dir/congestion.rpt
file delete -force $congestion_file

global_route -guide_file $out_dir/route.guide -congestion_report_file $congestion_file \
  -allow_congestion -verbose

set overflow [count_markers $congestion_file]
puts "route: global route overflow on $overflow gcell edges"

estimate_parasitics -global_routing
report_clock_table "global route"

judge route route:overflow [expr {$overflow > 0}] "global route overflow on $overflow gcell edges"
if {[llength $::failures] > 0} {
  write_db $out_dir/global_route.odb
  report_stage_summary route [mode_slacks] $overflow -
  error "route: global route overflow on $overflow gcell edges, see $congestion_file"
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

repair_antennas
check_antennas

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# The strips beside the macro pins are the only hard placement
# blockages. They kept logic out up to here, and fill must now cover
# them, or the n-well between two strips reaches no tap.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Every gap in the rows gets decap or filler; the taps stay as placed.
# Each flavour has its own implant, so a gap is filled in the flavour of
# its neighbours and all three sets are offered.
set fill_cells {}
foreach flavour {L R SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set violations [count_markers $out_dir/route_drc.rpt]
puts "route: router violations $violations"
check_wiring

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db  $out_dir/route.odb
write_def $out_dir/route.def
write_netlist $out_dir/route.v

# ----------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_design_figures route
report_tree_table route
report_clock_table route
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

# Slack is judged after the ECO round, which repairs what routing left.
set slacks [mode_slacks]
judge route route:drc [expr {$violations > 0}] "$violations router violations, see $out_dir/route_drc.rpt"
report_stage_summary route $slacks $overflow $violations

if {[llength $::failures] > 0} {
  error "route: [join $::failures {; }]"
}
