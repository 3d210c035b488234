# ============================================================================
# report.tcl: placed timing at SS and the placed DEF
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 9_detail_place

set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

set reports $build_dir/reports
check_endpoints
write_def $build_dir/placed.def

# The timer's own unit is the second.
proc setup_slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] \
               [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# ----------------------------------------------------------------------------
# Timing on placement estimates
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/placed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_checks -unconstrained -path_delay max -format end > $reports/placed_endpoints.rpt
lassign [setup_slacks] worst total

# ----------------------------------------------------------------------------
# Timing on a trial global route
# ----------------------------------------------------------------------------

# The placement estimate prices every wire at the mean of the signal
# layers, over twice M7's resistance, which the top's wires over the banks
# use alone. The trial route puts each wire on its layers and shows the
# congestion. M7 runs straight over the banks, two wires in every three
# tracks, so it keeps all but 5% of its tracks.
set_global_routing_layer_adjustment [lindex $signal_layers 0]-M6 0.25
if {[lindex $signal_layers 1] eq "M7"} {
  set_global_routing_layer_adjustment M7 0.05
}
tee -variable route_log -quiet \
  [list global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt]
# The overflow is the total congestion of the router's final report. A log
# without that line stops the stage rather than reading as no overflow.
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  error "report.tcl: no final congestion total in the global route's log"
}
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/routed_setup.rpt
lassign [setup_slacks] routed_worst routed_total

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set counts [dict create cells 0 slvt 0 scan 0 gates 0 taps 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[string match SDFH* $name]} { dict incr counts scan }
  if {[string match ICG* $name]} { dict incr counts gates }
  if {[string match TAPCELL* $name]} { dict incr counts taps }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# The placed layout may miss setup by 5% of the core clock's period at most.
set floor [expr {-0.05 * [get_property [get_clocks core_clk] period]}]
proc verdict {slack} {
  global floor
  return [expr {$slack >= $floor ? "met" : "missed"}]
}

set summary [open $reports/placed_summary.txt w]
foreach {label value} [list \
    "worst setup slack (ps)"    [format "%.1f, %s" $worst [verdict $worst]] \
    "total negative slack (ps)" [format %.1f $total] \
    "on global routes (ps)"     [format "%.1f, %s" $routed_worst [verdict $routed_worst]] \
    "negative there (ps)"       [format %.1f $routed_total] \
    "setup floor (ps)"          [format %.1f $floor] \
    "route overflow (congestion)" $overflow \
    "cells"                     [dict get $counts cells] \
    "scan flops"                [dict get $counts scan] \
    "clock gates"               [dict get $counts gates] \
    "taps"                      [dict get $counts taps] \
    "SLVT share (%)"            [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]] \
    "cell area (um2)"           [format %.1f $cell_area] \
    "macro area (um2)"          [format %.1f $macro_area] \
    "core area (um2)"           [format %.1f [core_area_um2]]] {
  puts [format "%-28s %14s" $label $value]
  puts $summary [format "%-28s %14s" $label $value]
}
close $summary
