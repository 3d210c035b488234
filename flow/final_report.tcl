# ============================================================================
# final_report.tcl: routed timing, limits and summary of a level
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 14_eco
read_spef $build_dir/final.spef
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc slack_ps {kind corner} {
  return [format %.1f [worst_slack -$kind -corner $corner]]
}

set setup_corner [lindex $corners 0]
set hold_corner [lindex $corners end]
report_checks -path_delay max -corner $setup_corner -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner $hold_corner -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_skew.rpt

# The router's last report is the ECO stage's check. Without it the count
# is not known, and the stage stops.
set route_report $reports/eco_drc.rpt
if {![file exists $route_report] || [file mtime $route_report] > [file mtime $build_dir/14_eco.odb]} {
  error "final_report.tcl: no router report of this layout"
}
set file [open $route_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file

set summary [open $reports/final_summary.txt w]
foreach {label value} [list \
    "worst setup slack (ps)"    "[slack_ps max $setup_corner] at $setup_corner" \
    "total negative slack (ps)" [format %.1f [total_negative_slack -max]] \
    "worst hold slack (ps)"     "[slack_ps min $hold_corner] at $hold_corner" \
    "router violations"         $violations \
    "core area (um2)"           [format %.1f [core_area_um2]]] {
  puts [format "%-28s %20s" $label $value]
  puts $summary [format "%-28s %20s" $label $value]
}
close $summary
