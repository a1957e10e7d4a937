# ----------------------------------------------------------------------
# handoff.tcl   Timing view and parasitics of one corner
# ----------------------------------------------------------------------

# Each corner is written in a session of its own: with both loaded, the
# fast view takes the slow corner's clock-to-output and hides hold at
# the top level.

set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set corner     $::env(HANDOFF_CORNER)
set top        $::env(DESIGN_TOP)
set out_dir    $::env(HANDOFF_DIR)

set kit_corner [dict get {slow SS fast FF} $corner]

# ----------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------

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
# Routed design and its constraints
# ----------------------------------------------------------------------

read_db $::env(STAGE_INPUT)

# The view constraints have no driving cell, whose delay would be
# counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------
# Parasitics and view
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${top}_$corner.spef
read_spef $out_dir/${top}_$corner.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${top}_$corner $out_dir/${top}_$corner.lib
