# ----------------------------------------------------------------------
# modes.tcl   Functional and shift modes at both corners
# ----------------------------------------------------------------------

# The functional constraints take over the session's first mode with
# its slow and fast scenes. The shift mode gets scenes of its own, so
# that repair sees the hold of the ports that the tester drives in shift,
# which the functional mode leaves asynchronous.
read_sdc -mode func $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(DESIGN_SHIFT_SDC)] && $::env(DESIGN_SHIFT_SDC) ne ""} {
  read_sdc -mode shift $::env(DESIGN_SHIFT_SDC)
  foreach {corner kit_corner} {slow SS fast FF} {
    set corner_libs [lmap lib [get_libs *_${kit_corner}_*] {get_name $lib}]
    define_scene shift_$corner -mode shift -liberty [concat $corner_libs $::env(DESIGN_MACROS)]
  }
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}
