# ============================================================================
# views.tcl: placed bank abstract and timing view for the top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The constraints leave out the outside drivers for views, since the model
# would otherwise count the clock port's driver into every arc.
set ::env(SDC_FOR_VIEWS) 1
open_stage 9_detail_place

set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# The view keeps the scan arcs that the functional mode holds off.
unset_case_analysis [get_ports {scan_en test_mode}]

write_abstract_lef -bloat_occupied_layers $build_dir/bev_bank.lef
write_timing_model -library_name bev_bank -cell_name bev_bank $build_dir/bev_bank.lib
