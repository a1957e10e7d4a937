# ----------------------------------------------------------------------
# synth.tcl   Synthesis of the block to ASAP7 cells
# ----------------------------------------------------------------------

set top       $::env(DESIGN_TOP)
set out_dir   $::env(SYNTH_DIR)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Slow corner. LVT first, as it sets the units and is the main flavour.
# RVT is read for the instantiated ICGx1_ASAP7_75t_R clock gates.
set cell_vts {LVT RVT SLVT}
foreach vt $cell_vts {
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Macros last, typical view only
foreach macro $::env(DESIGN_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Flops without a scan twin (DFFHQx4, DFFLQx4 and the asynchronous one)
# are barred, so the scan step can swap every flop for an SDFH or SDFL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# Registers stay as written, so the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set rtl_options {}
foreach dir $::env(DESIGN_INCLUDES) {
  lappend rtl_options -include $dir
}
foreach parameter $::env(DESIGN_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$::env(DESIGN_FILES)
link_design $top

# The constraints source the sign-off helper from its own folder.
read_sdc -read_dir /opt/signoff $::env(DESIGN_SDC)

# Clock gates are instantiated by hand; an always-open one would go without this.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as
# it is. The equivalence job adds its own -stages, which wins.
synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/synth.results.rpt
report_cell_usage -flat > $out_dir/synth.cells.rpt
report_design_area > $out_dir/synth.area.rpt
write_netlist -flat $out_dir/synth.v
