# ============================================================================
# macros.tcl: pixel RAMs along the north edge of bev_bank
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
open_stage 2_pins

# ----------------------------------------------------------------------------
# Row of RAMs
# ----------------------------------------------------------------------------

set rams [instances_of [lindex $ram_masters 0]]
if {[llength $rams] != 4} {
  error "expected four pixel RAMs, found [llength $rams]"
}

set core       [[ord::get_db_block] getCoreArea]
set core_west  [um [$core xMin]]
set core_east  [um [$core xMax]]
set core_north [um [$core yMax]]
set ram_width  [um [[[lindex $rams 0] getMaster] getWidth]]
set ram_height [um [[[lindex $rams 0] getMaster] getHeight]]

# Two columns of RAM logic, one between each pair of RAMs whose pin edges
# face each other. The middle pair stand back to back.
set column [expr {(($core_east - $core_west) - 4 * $ram_width) / 2}]
set slots [list \
  $core_west \
  [expr {$core_west + $ram_width + $column}] \
  [expr {$core_west + 2 * $ram_width + $column}] \
  [expr {$core_east - $ram_width}]]

# The RAM pins sit at 0.288 um steps from 0.060 um, so a base on the
# 0.048 um grid puts every pin on an M4 track.
set base [expr {floor(($core_north - $ram_height) / 0.048) * 0.048}]

foreach parity $ram_order orient $ram_orients x $slots {
  set inst [lindex $rams $parity]
  place_macro -macro_name [$inst getName] -location [list $x $base] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "RAM %d %-28s %s at %.3f %.3f" $parity [$inst getName] $orient $x $base]
}
puts [format "RAM columns: %.2f um each" $column]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x [lindex $ram_halo 0] -halo_width_y [lindex $ram_halo 1]
check_macros

save_stage 3_macros
