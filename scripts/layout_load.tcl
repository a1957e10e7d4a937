# ----------------------------------------------------------------------
# layout_load.tcl   Placed layout from a database or DEF, for checks
# ----------------------------------------------------------------------

set input $::env(STAGE_INPUT)

if {[file extension $input] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(DESIGN_MACROS) {
    read_lef $lef_dir/$macro.lef
  }
  read_def $input
} else {
  read_db $input
}

# A case under tests/cases changes the loaded design before it is measured.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

proc microns_squared {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
