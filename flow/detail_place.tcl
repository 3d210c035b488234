# ============================================================================
# detail_place.tcl: repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 8_scan_stitch

set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# A level's own repeaters go in ahead of repair: at the top, those of the
# far bank's nets in the repeater channel.
set level_repeaters [file join $flow_dir [expr {$level eq "bev_gather" ? "top" : "bank"}] repeaters.tcl]
if {[file exists $level_repeaters]} {
  source $level_repeaters
  place_repeaters
}

# Every port gets a buffer of its own next to its pin. The scan enable
# reaches every scan flop, so it gets its buffer tree here.
buffer_ports
repair_design
run_hook repair_setup
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose

save_stage 9_detail_place
