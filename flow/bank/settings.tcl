# ============================================================================
# settings.tcl: floorplan, grid and scan settings of bev_bank
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set utilization_target  54.0
set core_margin         1.08
set tap_distance        25.0
set row_pair            0.54
set place_density       0.60

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# RAM p holds pixel parity p = 2 y[0] + x[0]. The x-even RAMs (0, 2) face
# the west column and the x-odd RAMs (1, 3) the east one, so each column
# takes one half of the fill beat.
set ram_masters         {fakeram_256x128}
set ram_order           {0 2 1 3}
set ram_orients         {MY R0 MY R0}
set ram_halo            {2.16 1.08}
set column_min          14.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# One pin every three M7 tracks, so that the three stacked copies at the
# top reach their pins on interleaved tracks.
set pin_layer           M5
set pin_pitch           0.192
set pin_length          0.240
set pin_clearance       2.16
set pin_edges           {south {*}}
set pin_layers          {M5}

# ----------------------------------------------------------------------------
# Grid and routing
# ----------------------------------------------------------------------------

set signal_layers       {M2 M6}
set allowed_layers      {M1 M6}
set supply_pin_layer    M6
set strap_pitch         5.4

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Slew at the slow corner, which leaves the typical corner under the
# specification's 60 ps at register clock pins. Skew stays inside the 30 ps
# that port registers may lie from the mean.
set clock_slew          60
set clock_skew          30
set hang_ram_clocks     0
set hold_margin         10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains by clock: the scan port bits of each clock's chains.
set scan_chains         {core_clk {0 1 2 3}}
set chain_limit         1000

# Inputs that reach a synchronizer's first stage; the bank has none, since
# its reset comes from a top register.
set asynchronous_inputs {}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups cover the logic so that each logic cell lies within 21 um of one
# at insertion, 4 um inside the specification's 25 um, which legalizing
# and repair eat into. They come to at least 1.5% of the level's
# standard-cell area, in LVT like most of its logic. Tiles of 18 um index
# them and weigh the share by control logic.
set spare_tile            18.0
set spare_reach           21.0
set spare_share           1.5

# Cover is counted in bins of 1 um: bins of 2 um, 1 um coarser each way,
# cost the bank five groups more.
set spare_bin             1.0

set spare_vt              L
set spare_channel_masters {}
set spare_channel_gap     0.0

# Units by register name, and those of control logic, which get the denser
# share of groups.
set spare_units           {{^s1_fill} fill {^s1_} request {^s2_} request {^s3_} read
                           {^s4_} blend {^ret_} return}
set spare_control_units   {request}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Repair takes no cell that synthesis bars: small drives, flops with no
# scan twin or on the falling edge, latches, SLVT flops and RVT, which
# synthesis leaves out for speed. SLVT logic stays open to it, within the
# specification's 35% share.
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL* DFF*_SL SDF*_SL
                         *_ASAP7_75t_R}
set tap_master          TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Listed misses
# ----------------------------------------------------------------------------

set listed_misses       [dict create]
