# ============================================================================
# routed_views.tcl: routed bank abstract and one corner's timing view
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The session loads one corner. The constraints leave out the outside
# drivers, since the model would otherwise count the clock port's driver
# into every arc.
if {[llength $corners] != 1} {
  error "routed_views.tcl: one corner a session, not $corners"
}
set corner [lindex $corners 0]
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
open_stage 13_finish
read_spef $build_dir/final.spef

# The view keeps the scan arcs that the functional mode holds off.
unset_case_analysis [get_ports {scan_en test_mode}]

write_timing_model -library_name bev_bank_$corner -cell_name bev_bank $build_dir/bev_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/bev_bank_routed.lef
}
