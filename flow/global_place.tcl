# ============================================================================
# global_place.tcl: timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 6_scan_swap

set_routing_layers -signal [join $signal_layers -]

global_placement -timing_driven -routability_driven -density $place_density
check_supplies
check_endpoints 1

save_stage 7_global_place
