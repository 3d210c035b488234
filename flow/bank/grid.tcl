# ============================================================================
# grid.tcl: rails, M5 and M6 straps of bev_bank
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
open_stage 3_macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------

# Each M5 strap is centred midway between two pin tracks, VDD and VSS
# one pin pitch apart, and repeat at a multiple of the pin pitch, so that no
# strap covers a pin's track.
set core       [[ord::get_db_block] getCoreArea]
set core_west  [um [$core xMin]]
set track      [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set origin     [um [lindex [$track getGridX] 0]]
set m5_width   0.120
set m5_pitch   [expr {round($strap_pitch / $pin_pitch) * $pin_pitch}]
set m5_center  [expr {$origin + $pin_pitch / 2}]
set m5_offset  [expr {$m5_center - $m5_width / 2 - $core_west}]
set m5_offset  [expr {$m5_offset - floor($m5_offset / $pin_pitch) * $pin_pitch + 2 * $pin_pitch}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$pin_pitch - $m5_width}] \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# RAM grid
# ----------------------------------------------------------------------------

# The RAMs' supply pins are M4 bars across the macro, met by the core's M5
# straps that pass over them.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_masters \
  -halo [list [lindex $ram_halo 0] [lindex $ram_halo 1]]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
puts [format "M5 straps: pitch %.3f um, first at %.3f um from the core edge" $m5_pitch $m5_offset]

save_stage 4_grid
