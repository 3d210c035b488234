# ============================================================================
# pins.tcl: south-edge pin group of bev_bank
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
open_stage 1_floorplan

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

proc bus_bits {pattern low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits [format $pattern $bit]
  }
  return $bits
}

# West to east: the x-even fill half under the west RAM column, the low
# return channels, the control and clock pins in the middle, the high
# return channels and the x-odd fill half under the east RAM column. The
# middle stays in the middle when the top mirrors a copy.
set west_data [concat [bus_bits "fill_data\[%d\]" 0 127] [bus_bits "ret_data\[%d\]" 0 127]]
set east_data [concat [bus_bits "ret_data\[%d\]" 128 255] [bus_bits "fill_data\[%d\]" 128 255]]

set control {}
set port_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr port_count
  if {![string match fill_data* $name] && ![string match ret_data* $name] && $name ne "core_clk"} {
    lappend control $name
  }
}
set control [lsort -dictionary $control]
set control [linsert $control [expr {[llength $control] / 2}] core_clk]

set order [concat $west_data $control $east_data]
if {[llength $order] != $port_count} {
  error "pin order holds [llength $order] of $port_count ports"
}

# ----------------------------------------------------------------------------
# Placement on M5 tracks
# ----------------------------------------------------------------------------

# Pins sit on every fourth M5 track (0.192 um), which is also every third
# M7 track, ending at the east corner less the clearance.
set die        [[ord::get_db_block] getDieArea]
set die_east   [um [$die xMax]]
set track      [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set origin     [um [lindex [$track getGridX] 0]]
set last_slot  [expr {floor(($die_east - $pin_clearance - $origin) / $pin_pitch)}]
set first_x    [expr {$origin + ($last_slot - [llength $order] + 1) * $pin_pitch}]
if {$first_x < $pin_clearance} {
  error "pin group starts at $first_x um, inside the west clearance"
}

set index 0
foreach name $order {
  set x [expr {$first_x + $index * $pin_pitch}]
  place_pin -pin_name $name -layer $pin_layer \
    -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  incr index
}
puts [format "Pin group: %d pins from x %.3f to %.3f um" \
  [llength $order] $first_x [expr {$first_x + ($index - 1) * $pin_pitch}]]

save_stage 2_pins
