# ============================================================================
# pins.tcl: west tile ports and south-edge ports of bev_gather
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
open_stage 1_floorplan

set block [ord::get_db_block]
set die_width  [um [[$block getDieArea] dx]]
set half_width [expr {$die_width / 2}]
set strip      [floorplan_figure west_strip]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc bits {pattern low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names [format $pattern $bit]
  }
  return $names
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Tile ports on the west edge of the strip below the stack. They end a
# halo below u_bank2: from its south edge up, the strip west of the stack
# is closed to routing, and a pin against that closure broke the M5 and M6
# spacing rules.
set west [ports_matching {tile_req_* tile_fill_*}]
set_io_pin_constraint -pin_names $west \
  -region [format "left:%.3f-%.3f" [expr {2 * $core_margin}] \
             [expr {$core_margin + $strip - [lindex $bank_halo 1]}]]

# The scan ports of banks 0 to 2 under the stack. The clock and the test
# controls, which reach all four banks and the top's own flops, where the
# two parts of the strip meet. The rest under the east part, west of the
# park RAMs in the south-east corner.
set stack_scan [concat [bits "scan_in\[%d\]" 0 11] [bits "scan_out\[%d\]" 0 11]]
set_io_pin_constraint -pin_names $stack_scan \
  -region [format "bottom:%.3f-%.3f" [expr {2 * $core_margin}] [expr {$half_width - 4}]]
set shared {core_clk scan_en test_mode}
set_io_pin_constraint -pin_names $shared \
  -region [format "bottom:%.3f-%.3f" [expr {$half_width - 3}] [expr {$half_width + 3}]]

set east {}
foreach name [ports_matching [dict get $pin_edges south]] {
  if {$name ni $stack_scan && $name ni $shared} {
    lappend east $name
  }
}
set park_width [um [[[ord::get_db] findMaster [lindex $ram_masters 0]] getWidth]]
set park_block [expr {2 * $park_width + $column_min + 3 * [lindex $ram_halo 0]}]
set_io_pin_constraint -pin_names $east \
  -region [format "bottom:%.3f-%.3f" [expr {$half_width + 4}] \
             [expr {$die_width - $core_margin - $park_block}]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

save_stage 2_pins
