# ============================================================================
# synth.tcl: gatesyn synthesis of one level
# ============================================================================

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner. The first library sets the units (ps, fF), so the kit's cells
# come first, in the order of the threshold tags, and the macros' views last.
foreach vt $::env(SYNTH_VT_TAGS) {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $::env(SYNTH_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The platform's own bars (small drives, scan flops, clock gates), flops with
# no scan twin or with asynchronous controls, falling-edge flops and
# latches. Every flop left is a DFFHQN that the scan swap turns into an
# SDFH. Instantiated clock gates stay as placed.
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the checks against the RTL pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set box_options {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options $::env(SYNTH_RTL)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# The constraints derate late paths by 5%, which the layout estimate leaves
# out unless told; without it, area recovery slowed paths to 45 ps short.
set_layout_estimate -figures {derate 0.05}

# Instances kept in the form of their RTL, such as the reset synchronizers,
# whose bypass must stay a mux ahead of the logic it feeds.
foreach instance $::env(SYNTH_KEEP_INSTANCES) {
  set_dont_touch [get_cells $instance]
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

report_results                   > $out_dir/results.txt
report_cell_usage                > $out_dir/cell_usage.txt
report_checks -path_count 20     > $out_dir/paths.txt
report_worst_slack -max -digits 1 > $out_dir/worst_slack.txt
