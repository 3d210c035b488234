# ============================================================================
# grid.tcl: rails, straps and M8/M9 mesh of bev_gather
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

# u_bank2's and u_bank3's pins sit on M5 and M7 tracks at 0.016 um plus a
# multiple of 0.192 um. M5 straps take the tracks midway between them. M7
# straps are single tracks on the same phase as those pins, which over the
# stack are the tracks that no wire to an upper bank uses.
set core_west [um [[[ord::get_db_block] getCoreArea] xMin]]
proc phase_offset {center width} {
  global core_west
  set offset [expr {$center - $width / 2 - $core_west}]
  return [expr {$offset - floor($offset / 0.192) * 0.192}]
}
set m5_width  0.120
set m5_pitch  [expr {round($strap_pitch / 0.192) * 0.192}]
set m5_offset [phase_offset [expr {0.016 + 0.096}] $m5_width]
# An M6 strap runs through the middle of the repeater channel's rows, the
# only strap that reaches them: the rails there join it through the M5
# straps, and it joins the M7 straps above.
set core_south [um [[[ord::get_db_block] getCoreArea] yMin]]
set band_middle [expr {[um [[[[ord::get_db_block] findInst u_bank2] getBBox] yMax]] + $repeater_channel / 2}]
set m6_offset [expr {$band_middle - 0.144 - $core_south}]
set m6_offset [expr {$m6_offset - floor($m6_offset / $strap_pitch) * $strap_pitch}]
set m7_width  0.032
set m7_pitch  1.536
set m7_offset [phase_offset 0.016 $m7_width]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {0.192 - $m5_width}] \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing [expr {$mesh_pitch / 2 - 0.8}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing [expr {$mesh_pitch / 2 - 0.8}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Bank and RAM grids
# ----------------------------------------------------------------------------

# The M7 straps land on each bank's M6 supply pins. Below a bank the halo
# keeps the M5 and M6 straps away from its pins: the whole channel below
# u_bank0, a pin's reach for the others, so that the straps reach the
# repeater channel's rows.
lassign $bank_halo halo_x halo_y
define_pdn_grid -name far_bank -voltage_domains CORE -macro -instances {u_bank0} \
  -halo [list $halo_x $channel $halo_x $halo_y]
add_pdn_connect -grid far_bank -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name near_banks -voltage_domains CORE -macro -instances {u_bank1 u_bank2 u_bank3} \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid near_banks -layers {M6 M7} -cut_pitch 0.078

# The park RAMs' supply pins are M4 bars across their width, which the
# core's M5 straps cross only once or twice. Straps every 1.344 um over each
# RAM shorten the M4 run to a via and carry the RAM's current to M6.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_masters \
  -halo [list [lindex $ram_halo 0] [lindex $ram_halo 1]]
add_pdn_stripe -grid rams -layer M5 -width $m5_width -spacing [expr {0.192 - $m5_width}] \
  -pitch [expr {$m5_pitch / 4}] -offset 0.3
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

save_stage 4_grid
