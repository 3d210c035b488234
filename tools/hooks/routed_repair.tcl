# ============================================================================
# routed_repair.tcl: laypnr's repair rounds on extracted parasitics
# ============================================================================

# Each round repairs setup, hold and limits on extracted wires, routes the
# change and extracts again, and a round that loses is undone.
# Slew is repaired to 10% under the limit: at the top, sign-off's extraction
# read 48 pins up to 2.2% over it where this one read none.
repair_routed_timing -rounds 3 -hold_margin $::hold_margin -hold_args $::hold_options \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -design_args [list -slew_margin 10]

# laypnr's router ends a call whose violation count falls too slowly (at
# the top, 109 left after five rounds). Given a time limit it goes on with
# new starts while they gain. A routed database with no violation is left
# as it is.
set route_check $::build_dir/reports/finish_drc.rpt
detailed_route -check_only -output_drc $route_check \
  -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]
set file [open $route_check]
set left [regexp -all {violation type:} [read $file]]
close $file
puts "Router violations before the further route: $left"
if {$left > 0} {
  detailed_route -droute_time_limit 1800 -output_drc $route_check -verbose 1 \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]
}
