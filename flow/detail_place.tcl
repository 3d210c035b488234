# ============================================================================
# detail_place.tcl: repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 8_scan_stitch

set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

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
