# ----------------------------------------------------------------------
# pdn.tcl   Supply grid from M1 rails to M9
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Supply pins of the block lie on the top grid.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps; M5 runs over the macros and lands on their M4 rails.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513

# Sparse M7 straps join M6 to the top grid and leave M7 to signals; at
# half the pitch the payload channels lost the track they need.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.352 -pitch 21.60 -offset 2.000

# Top grid. Straps of 1.6 um are wide metal on M8 and M9, which wants
# 1.0 um to a neighbour along their length; VDD and VSS stand 1.2 apart.
# At a pitch of 21.6 um each M7 strap met M8 once a tile, and the static
# drop in the south of the spine reached 3.0% at the cells and 4.6% at
# the lane register files; these layers carry no signals, so their pitch
# is halved.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.200 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.200 -pitch 10.80 -offset 2.000

# The kit's V6 and V7 want 45 nm between cuts, and pdngen packs them at
# 34; the wide M8 to M9 arrays need 0.114 to stay clean in the GDS.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The register files and the sequence memory draw their current through
# a few M4 rails, and with the core's M5 pitch of 5.4 um only one or two
# straps crossed each: the static drop at their pins reached 5.5%. They
# get M5 straps of their own at a fifth of that pitch.
set dense_masters {fakeregfile_64x64 fakeram7_64x21}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $dense_masters} {
    lappend macro_masters $master
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

define_pdn_grid -name dense_macros -voltage_domains CORE -macro -cells $dense_masters \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid dense_macros -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid dense_macros -layers {M4 M5}
add_pdn_connect -grid dense_macros -layers {M5 M6}

pdngen
