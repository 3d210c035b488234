# ============================================================================
# floorplan.tcl: L-shaped outline, rows and tracks of bev_gather
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
read_netlist

set block [ord::get_db_block]
set site [find_site $site_name]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# ----------------------------------------------------------------------------
# Content
# ----------------------------------------------------------------------------

set bank_master [[ord::get_db] findMaster bev_bank]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# The bank counts with its own cells, taps and RAMs, as its placed report
# gives them.
set bank_content 0.0
set summary [open $::env(FLOW_BANK_SUMMARY)]
foreach line [split [read $summary] \n] {
  if {[regexp {^(cell|macro) area \(um2\)\s+([0-9.]+)} $line -> kind value]} {
    set bank_content [expr {$bank_content + $value}]
  }
}
close $summary

set cell_area 0.0
set ram_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "bev_bank"} {
    continue
  } elseif {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# West strip height
# ----------------------------------------------------------------------------

# Below the stack the strip carries east the returns and requests of banks
# 0 to 2, the fill bus once on its way to bank 3, and the tile requests.
set bank_outputs 0
set bank_requests 0
set bank_fill 0
foreach mterm [$bank_master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$mterm getIoType] eq "OUTPUT" && ![string match scan_* $name]} {
    incr bank_outputs
  } elseif {[string match fill_* $name]} {
    incr bank_fill
  } elseif {[string match req_* $name]} {
    incr bank_requests
  }
}
set west_pins 0
set request_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match tile_req_* $name] || [string match tile_fill_* $name]} {
    incr west_pins
  }
  if {[string match tile_req_* $name]} {
    incr request_pins
  }
}
set crossing [expr {3 * ($bank_outputs + $bank_requests) + $bank_fill + $request_pins}]
set strip_for_routes [expr {$crossing / $strip_tracks}]

# The tile ports take every second M4 and M6 track of the strip's west edge.
set strip_for_pins [expr {$west_pins / (1 / (2 * 0.048) + 1 / (2 * 0.064)) + 2 * $core_margin}]
set strip [expr {max($strip_for_routes, $strip_for_pins)}]
set strip [expr {ceil($strip / $row_pair - 1e-9) * $row_pair}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign $bank_halo halo_x halo_y

# Bank pins land on M7 tracks (0.016 um + 0.064 um steps), and u_bank2's
# pins also on the M5 tracks that this level offsets to 0.016 um.
set phase        0.004
set stack_west   [expr {$core_margin + fmod($phase - fmod($core_margin, 0.192) + 0.192, 0.192)}]
set stack_east   [expr {$stack_west + 2 * $stack_step + $bank_width + $halo_x}]
set half_width   [expr {ceil(($stack_east + $core_margin) / $site_width - 1e-9) * $site_width}]
set die_width    [expr {2 * $half_width}]

proc die_height_for {strip} {
  global core_margin bank_height channel repeater_channel halo_y row_pair
  set stack_north [expr {$core_margin + $strip + 3 * $bank_height + $channel + $repeater_channel + $halo_y}]
  return [expr {ceil(($stack_north + $core_margin) / $row_pair - 1e-9) * $row_pair}]
}

# Rows of the top's own cells: the south strip under the stack across the
# whole width, and the east part up to u_bank3's halo, less the park RAMs.
set park_master [[ord::get_db] findMaster [lindex $ram_masters 0]]
set park_box_width  [expr {2 * [um [$park_master getWidth]] + $column_min + 3 * [lindex $ram_halo 0]}]
set park_box_height [expr {2 * [um [$park_master getHeight]] + 3 * [lindex $ram_halo 1]}]
proc row_area_for {strip} {
  global core_margin die_width stack_east bank_height halo_y park_box_width park_box_height
  set half_height [expr {[die_height_for $strip] / 2}]
  set south [expr {($die_width - 2 * $core_margin) * ($strip - $halo_y)}]
  set east_top [expr {$half_height - $core_margin - $bank_height - $halo_y}]
  set east [expr {($die_width - $core_margin - $stack_east) * max(0, $east_top - $core_margin - $strip)}]
  return [expr {$south + $east - $park_box_width * $park_box_height}]
}

# The strip grows until the top's cells and taps fill at most row_density
# of those rows, which leaves room for repair, buffers and the tree.
set tap_share 0.005
while {$cell_area * (1 + $tap_share) > $row_density * [row_area_for $strip]} {
  set strip [expr {$strip + $row_pair}]
}
set strip_for_cells $strip

# The outline of a release that keeps the abstract stays that release's,
# whatever the derivation asks for, and the rows then hold more.
if {$released_strip ne ""} {
  set strip $released_strip
}

set die_height  [die_height_for $strip]
set half_height [expr {$die_height / 2}]
set south_east_strip [expr {$half_height - $core_margin - $bank_height}]
set row_area [row_area_for $strip]

set core_polygon [list \
  $core_margin $core_margin \
  [expr {$die_width - $core_margin}] $core_margin \
  [expr {$die_width - $core_margin}] [expr {$half_height - $core_margin}] \
  [expr {$half_width - $core_margin}] [expr {$half_height - $core_margin}] \
  [expr {$half_width - $core_margin}] [expr {$die_height - $core_margin}] \
  $core_margin [expr {$die_height - $core_margin}]]
set die_polygon [list \
  0 0 $die_width 0 $die_width $half_height $half_width $half_height \
  $half_width $die_height 0 $die_height]

set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)
                     - $half_width * $half_height}]
set tap_area  [expr {$tap_share * $cell_area}]
set planned   [expr {100.0 * (4 * $bank_content + $cell_area + $tap_area + $ram_area) / $core_area}]

puts "Outline derivation"
puts [format "  %-30s %10.2f x %.2f um" "bank" $bank_width $bank_height]
puts [format "  %-30s %10.1f um2" "bank content" $bank_content]
puts [format "  %-30s %10d" "nets across the west strip" $crossing]
puts [format "  %-30s %10.2f um" "strip for those nets" $strip_for_routes]
puts [format "  %-30s %10d" "west-edge pins" $west_pins]
puts [format "  %-30s %10.2f um" "strip for those pins" $strip_for_pins]
puts [format "  %-30s %10.1f um2" "top cells" $cell_area]
puts [format "  %-30s %10.2f um" "strip for those cells" $strip_for_cells]
puts [format "  %-30s %10.1f um2" "rows of the top" $row_area]
puts [format "  %-30s %10.1f %%" "cells and taps in those rows" [expr {100 * $cell_area * (1 + $tap_share) / $row_area}]]
puts [format "  %-30s %10.2f um" "west strip" $strip]
puts [format "  %-30s %10.2f um" "south-east strip" $south_east_strip]
puts [format "  %-30s %10.2f um" "channel below u_bank0" $channel]
puts [format "  %-30s %10.2f um" "repeater channel" $repeater_channel]
puts [format "  %-30s %10.1f um2" "park RAMs" $ram_area]
puts [format "  %-30s %10.2f x %.2f um" "bounding box" $die_width $die_height]
puts [format "  %-30s %10.1f um2" "L-shaped core" $core_area]
puts [format "  %-30s %10.2f %%" "planned utilization" $planned]

# ----------------------------------------------------------------------------
# Rows and tracks
# ----------------------------------------------------------------------------

initialize_floorplan -site $site_name -die_area $die_polygon -core_area $core_polygon
source $platform/openRoad/make_tracks.tcl

# make_tracks adds to a layer's grid, so the kit's M5 tracks at 0.012 um go
# first. Left in, they would lie 4 nm from this level's.
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
make_tracks M5 -x_offset 0.016 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# The later stages place pins and macros from these figures.
odb::dbDoubleProperty_create [ord::get_db_block] west_strip $strip
odb::dbDoubleProperty_create [ord::get_db_block] stack_west $stack_west

save_stage 1_floorplan
