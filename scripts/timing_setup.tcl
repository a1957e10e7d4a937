# ----------------------------------------------------------------------
# timing_setup.tcl   Layout at both corners with parasitics, for checks
# ----------------------------------------------------------------------

# STAGE_INPUT names the database; the flow's own setup reads it with
# the slow and fast libraries and the functional constraints.
source $::env(FLOW_DIR)/setup.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# CHECK_SPEF holds one file for both corners or CORNER=FILE pairs;
# without it the wires are estimated from the placement.
set parasitics "estimated from placement"
if {[info exists ::env(CHECK_SPEF)] && [string trim $::env(CHECK_SPEF)] ne ""} {
  foreach entry $::env(CHECK_SPEF) {
    if {[regexp {^(\w+)=(.+)$} $entry -> spef_corner spef_file]} {
      read_spef -corner $spef_corner $spef_file
    } else {
      read_spef $entry
    }
  }
  set parasitics "read from [join [lmap entry $::env(CHECK_SPEF) {file tail $entry}] {, }]"
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------

# A case under tests/cases changes the loaded design before it is measured.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
