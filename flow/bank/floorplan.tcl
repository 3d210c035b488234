# ============================================================================
# floorplan.tcl: outline, rows and tracks of bev_bank
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
read_netlist

# ----------------------------------------------------------------------------
# Content
# ----------------------------------------------------------------------------

set site       [find_site $site_name]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Width from the pin group
# ----------------------------------------------------------------------------

# Every port has its own slot, so the group is as long as the port count
# times the pin pitch. The four RAMs and their two pin columns must fit too.
set pin_count   [llength [[ord::get_db_block] getBTerms]]
set group_width [expr {$pin_count * $pin_pitch}]
set ram_width   [um [[[ord::get_db] findMaster [lindex $ram_masters 0]] getWidth]]
set ram_height  [um [[[ord::get_db] findMaster [lindex $ram_masters 0]] getHeight]]
set ram_row     [expr {4 * $ram_width + 2 * ($column_min + 2 * [lindex $ram_halo 0])}]

set core_width [expr {max($group_width + 2 * $pin_clearance - 2 * $core_margin, $ram_row)}]
set core_width [expr {ceil($core_width / $site_width - 1e-9) * $site_width}]

# ----------------------------------------------------------------------------
# Height from the utilization
# ----------------------------------------------------------------------------

# Taps come on top of the synthesized cells, one per tap distance and one
# at each row end, so their area grows with the row count.
set tap_master_width [um [[[ord::get_db] findMaster $tap_master] getWidth]]
set tap_per_row [expr {($core_width / $tap_distance + 2) * $tap_master_width * $row_height}]
set target      [expr {$utilization_target / 100.0}]
set core_height [expr {($cell_area + $macro_area) / ($target * $core_width - $tap_per_row / $row_height)}]
set core_height [snap $core_height $row_pair]
if {$core_height < $ram_height + 10 * $row_pair} {
  error "core of $core_height um leaves no datapath strip below the RAMs"
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set tap_area   [expr {$core_height / $row_height * $tap_per_row}]
set planned    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]

puts "Outline derivation"
puts [format "  %-28s %10d" "ports" $pin_count]
puts [format "  %-28s %10.2f um" "pin group" $group_width]
puts [format "  %-28s %10.2f um" "RAM row with columns" $ram_row]
puts [format "  %-28s %10.1f um2" "synthesized cells" $cell_area]
puts [format "  %-28s %10.1f um2" "taps (estimate)" $tap_area]
puts [format "  %-28s %10.1f um2" "macros" $macro_area]
puts [format "  %-28s %10.2f x %.2f um" "core" $core_width $core_height]
puts [format "  %-28s %10.2f x %.2f um" "die" $die_width $die_height]
puts [format "  %-28s %10.2f %%" "planned utilization" $planned]

# ----------------------------------------------------------------------------
# Rows and tracks
# ----------------------------------------------------------------------------

initialize_floorplan \
  -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
