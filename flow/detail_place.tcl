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

# buffer_ports leaves out the inputs that the constraints hold by case
# analysis, so the scan enable and the test mode get their port buffer
# here. Left on the port, the bank's scan enable drove 18 flops across the
# bank and its pin took 26 fF, which broke the slew limit at u_bank1.
foreach port_name {scan_en test_mode} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] < 2} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -load_pins [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"] \
    -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port_name}_port -net_name ${port_name}_port_net -location $location
  puts "Port buffer of $port_name"
}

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

# Repair leaves the spare flops as they are, like the spare gates. While
# the scan enable's tree is built, only their outputs are held, so that
# repair cannot size a flop for its scan hop and the tree can still take
# its enable pin: a dont_touch flop stays on the port's own net, which then
# spans the level and took the bank's scan_en pin from 8.7 to 25.6 fF.
# From then on the flops are dont_touch, and free only while the clock
# tree is built.
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    lappend spare_flops $inst
    [[$inst findITerm QN] getNet] setDoNotTouch 1
  }
}

run_hook repair_design
repair_design
foreach inst $spare_flops {
  [[$inst findITerm QN] getNet] setDoNotTouch 0
  $inst setDoNotTouch 1
}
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
