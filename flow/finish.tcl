# ============================================================================
# finish.tcl: routed repair, fillers and parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 12_detail_route

set_routing_layers -signal [join $signal_layers -]
source $platform/setRC.tcl
set reports $build_dir/reports
set rules $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Detours and repair on extracted parasitics
# ----------------------------------------------------------------------------

set level_repeaters [file join $flow_dir [expr {$level eq "bev_gather" ? "top" : "bank"}] repeaters.tcl]
if {[file exists $level_repeaters]} {
  source $level_repeaters
  reroute_detours
}

run_hook routed_repair

# ----------------------------------------------------------------------------
# Fillers and supplies
# ----------------------------------------------------------------------------

# Decap cells carry M1 shapes that can break spacing to routed wires, so
# only plain fillers go in after routing.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# A level's fences have served the last legalization. The repeater band's
# exclusive fence stops the placement check of the written layout (a range
# fault in check_placement), so the routed database carries it no longer.
if {[file exists $level_repeaters]} {
  unfence_band
}

# The database is written ahead of extraction, which drops the router's
# patches. The ECO stage starts from these parasitics.
save_stage 13_finish
extract_parasitics -ext_model_file $rules
write_spef $build_dir/finish.spef
