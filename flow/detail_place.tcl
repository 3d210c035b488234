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

# Repair may remove a port buffer when it rebuffers the net behind it, and
# then hangs logic straight on the port. The nets between ports and their
# buffers are kept, so that the buffers stay, may still be resized, and
# hold buffers go in behind them.
set port_buffers 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  $net setDoNotTouch 1
  incr port_buffers
}
puts "Port buffers kept from repair: $port_buffers"

# Repair leaves the spare flops as they are, like the spare gates. The
# flops lose dont_touch only while the tree is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

run_hook repair_design
repair_design
run_hook repair_setup
repair_timing -setup

detailed_placement

# Spares stay where the first legalization puts them. Improvement would
# pull each toward its tie cell or its chain neighbours, out of reach of
# the logic that it serves.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "Spare cells held in place: $spares"
improve_placement
check_placement -verbose

save_stage 9_detail_place
