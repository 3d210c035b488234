# ============================================================================
# detail_route.tcl: detailed route on the global route's guides
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 11_global_route

set_routing_layers -signal [join $signal_layers -]
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]

save_stage 12_detail_route
