# ============================================================================
# global_route.tcl: global route and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 10_cts

set_routing_layers -signal [join $signal_layers -]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# M7 runs straight over the banks, so the top keeps all but 5% of it.
set_global_routing_layer_adjustment [lindex $signal_layers 0]-M6 0.25
if {[lindex $signal_layers 1] eq "M7"} {
  set_global_routing_layer_adjustment M7 0.05
}
set reports $build_dir/reports
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# Repairs reroute what they touch as they go.
global_route -start_incremental
run_hook repair_design
repair_design
run_hook repair_setup
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

check_placement -verbose
report_worst_slack -max
report_worst_slack -min
save_stage 11_global_route
