# ============================================================================
# ram_model.tcl: gatesyn netlist of a RAM's simulation model
# ============================================================================

set top       $::env(MODEL_TOP)
set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM

set_thread_count $::env(MODEL_THREADS)

# ----------------------------------------------------------------------------
# Libraries and cells
# ----------------------------------------------------------------------------

foreach vt $::env(SYNTH_VT_TAGS) {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# The model's array is built from flops, one for each bit, so that the proof
# sees what an edge does to the words and to the read data.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_memory_limit $::env(MODEL_BITS)

read_rtl -top $top $::env(MODEL_RTL)
synthesize -effort low
write_netlist $::env(MODEL_NETLIST)
