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

# A release that keeps the abstract puts every pin where the released pin
# table has it, and each port must be in that table once.
if {$released_pins ne ""} {
  set sizes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set sizes [[$box getTechLayer] getName] [list [um [$box getDX]] [um [$box getDY]]]
      }
    }
  }
  set table [open [file join $flow_dir top $released_pins]]
  set placed {}
  foreach line [split [read $table] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
      continue
    }
    lassign [split $line ,] name direction edge layer x y
    if {[$block findBTerm $name] eq "NULL" || [dict exists $placed $name]} {
      error "pins.tcl: $name of the released pin table is no port, or is listed twice"
    }
    if {![dict exists $sizes $layer]} {
      error "pins.tcl: the pin placer put no pin on $layer, which the released table uses"
    }
    # The table gives a pin's centre rounded down to the nanometre, so the
    # shape is laid from the edge with the placer's size for its layer.
    lassign [dict get $sizes $layer] width height
    set half_x [expr {[dbu $width] / 2}]
    set half_y [expr {[dbu $height] / 2}]
    switch $edge {
      west    { set box [list 0 [expr {[dbu $y] - $half_y}] [dbu $width] [expr {[dbu $y] + [dbu $height] - $half_y}]] }
      south   { set box [list [expr {[dbu $x] - $half_x}] 0 [expr {[dbu $x] + [dbu $width] - $half_x}] [dbu $height]] }
      default { error "pins.tcl: $name lies on the $edge edge, which takes no pins" }
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
    $bpin setPlacementStatus PLACED
    dict set placed $name 1
  }
  close $table
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
      error "pins.tcl: port [$bterm getName] is not in the released pin table"
    }
  }
  puts "Pins from the released table: [dict size $placed], shapes $sizes"
}

save_stage 2_pins
