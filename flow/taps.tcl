# ============================================================================
# taps.tcl: well taps and row end caps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 4_grid

# Rows beside the macros were cut with their halos at the macro stage.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   [lindex $ram_halo 0] \
  -halo_width_y   [lindex $ram_halo 1]
global_connect
check_supplies

save_stage 5_taps
