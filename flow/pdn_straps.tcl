# ----------------------------------------------------------------------
# pdn_straps.tcl   M7 straps over the narrow macros
# ----------------------------------------------------------------------

# No core M7 strap need cross the 8.4 um register files or the sequence
# memory, whose current then ran up to 13 um along M6 to the nearest
# one: the static drop at a lane register file reached 3.35%. One M7
# pair over each joins its M6 straps to the top grid directly.
#
# The pairs are added once the cells are placed. At the floorplan they
# moved the placement, and the payload channels, which have about one
# track to spare where the two memory rows meet, overflowed again.
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name narrow_macros -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeram7_64x21} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid narrow_macros -layer M7 -width 0.288 -spacing 0.352 -pitch 5.40 -offset 3.600 \
  -number_of_straps 1
add_pdn_connect -grid narrow_macros -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid narrow_macros -layers {M7 M8} -cut_pitch {0.08 0.08}

pdngen
