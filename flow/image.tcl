# ----------------------------------------------------------------------
# image.tcl   Layout picture from a stage's DEF
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(DESIGN_MACROS) {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros without the supply grid, and the signal and clock
# wires where IMAGE_WIRES is 1.
# The picture is drawn inside a hidden GUI session, as save_image needs one.
set image_script {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
}
gui::show $image_script false
