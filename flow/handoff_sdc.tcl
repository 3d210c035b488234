# ============================================================================
# handoff_sdc.tcl: one mode's constraints written out as plain SDC
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The constraints select their mode by name and take the budget procedures of
# the sign-off installation. Written out from the routed design, they stand
# alone: every budget is a plain number and the clocks are propagated.
set mode $::env(HANDOFF_MODE)
read_db $build_dir/14_eco.odb
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp -digits 4 $build_dir/${level}_$mode.sdc
