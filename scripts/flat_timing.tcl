# ============================================================================
# flat_timing.tcl: top and banks timed flat on extracted parasitics
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(FLAT_CORNER)
set out_dir  $::env(FLAT_OUT)
set top_dir  $::env(FLAT_TOP)
set bank_dir $::env(FLAT_BANK)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

set code [dict get {slow SS typical TT fast FF} $corner]
foreach tag {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${tag}VT_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}VT_${code}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${tag}VT_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}VT_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The bank's routed netlist stands in for the macro, so that its registers
# and clock tree are timed with the top's.
read_verilog $bank_dir/final.v
read_verilog $top_dir/final.v
link_design bev_gather

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/bev_gather.sdc

read_spef $top_dir/final.spef
set banks 0
foreach bank [get_cells u_bank*] {
  read_spef -path [get_full_name $bank] $bank_dir/final.spef
  incr banks
}
if {$banks != 4} {
  error "flat_timing.tcl: $banks banks found, not 4"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $out_dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $out_dir/hold_$corner.rpt
report_clock_skew > $out_dir/skew_$corner.rpt

set setup [worst_slack -max]
set hold  [worst_slack -min]
if {$setup eq "" || $hold eq ""} {
  error "flat_timing.tcl: no slack was found"
}
set summary [open $out_dir/summary_$corner.txt w]
puts $summary [format "flat %s setup %.1f ps, hold %.1f ps, total negative %.1f ps" \
  $corner $setup $hold [total_negative_slack -max]]
close $summary
puts [format "flat %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
if {$corner eq "slow" && $setup < 0} {
  puts "flat timing: setup missed at $corner"
  exit 1
}
if {$corner eq "fast" && $hold < 0} {
  puts "flat timing: hold missed at $corner"
  exit 1
}
