# ----------------------------------------------------------------------
# setup.tcl   Technology, libraries and wire settings
# ----------------------------------------------------------------------

set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef
set macros     $::env(DESIGN_MACROS)
set cell_vts   {L R SL}

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------

# A stage that goes on from a saved database finds the LEF views in it.
if {$::env(STAGE_INPUT) eq "netlist"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $cell_vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }
}

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz]
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz]
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz]
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz]
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib]
  }

  # The macros ship one typical view, read at both corners.
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

if {$::env(STAGE_INPUT) eq "netlist"} {
  read_verilog $::env(DESIGN_NETLIST)
  link_design $::env(DESIGN_TOP)
} else {
  read_db $::env(STAGE_INPUT)
}
read_sdc $::env(DESIGN_SDC)

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# DFFHQx4, DFFLQx4 and the asynchronous flop have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Hold repair alone may use the kit's delay cells, which the bar on
# *xp* cells keeps from every other step. With BUFx2 and BUFx4 alone the
# clock tree stage of release 1.2 took 12,618 hold buffers and put the
# core at 70.3%; with the delay cells 10,907 and 69.8%.
set hold_cells {}
foreach vt {L R} {
  foreach size {1 2 3 4} {
    lappend hold_cells HB${size}xp67_ASAP7_75t_$vt
  }
}

set site_name      asap7sc7p5t
set tap_master     TAPCELL_ASAP7_75t_L
set tie_high       {TIEHIx1_ASAP7_75t_L H}
set tie_low        {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------

source $platform/setRC.tcl

# The kit's clock figure (51 ohm/um) is far above the M5 that the
# tree is routed on, so clock wires take the M5 values.
set_wire_rc -clock -layer M5

# M8 and M9 carry the supply grid; without resistance the drop
# analysis stops.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# Fill, decap and taps carry no logic, so the netlist leaves them out.
proc write_netlist {file} {
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $file
}
