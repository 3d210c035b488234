# ============================================================================
# settings.tcl: floorplan, grid and scan settings of bev_gather
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set utilization_target  53.0
set core_margin         1.08
set tap_distance        25.0
set row_pair            0.54
set place_density       0.60

# The top's own cells fill at most this share of their rows at synthesis.
set row_density         0.60

# Outline and pins that chip integration holds, release 1.1's: the west
# strip of its 233.82 x 464.94 um box and its pin table. Empty lets the
# derivation and the pin placer set them.
set released_strip      71.28
set released_pins       released_pins.csv

# Horizontal tracks that the west strip offers per micron of its height:
# M2, M4 and M6 together give 62, of which about half are free of cell
# pins, supply straps and vias.
set strip_tracks        30.0

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

set bank_halo           {1.08 2.16}
set channel             5.4
set channel_max         12.0

# u_bank0's pins lie about 265 um of M7 above the strip, too far for one
# driver to meet the slew limit. The channel between u_bank2 and u_bank1,
# half way, is taller and keeps a band of rows between the two banks'
# halos, in which each of u_bank0's nets gets a repeater. No other cell is
# placed there.
set repeater_channel    8.1
set repeater_cell       BUFx12f_ASAP7_75t_L
set clock_repeater_cell BUFx12f_ASAP7_75t_L
set stack_step          0.096

# The registers wired straight to one bank's functional pins stay in a
# band of rows just below the pins that they serve: those of the stacked
# banks below u_bank2, those of u_bank3 below u_bank3. A register shared by
# banks of both bands (the fill bus) is left to the placer. The placer
# keeps a band for its members, so it is only as tall as they need.
set register_band       8.64
set corner_clearance    5.4
set register_bands      {{u_bank0 u_bank1 u_bank2} u_bank2 {u_bank3} u_bank3}

# ----------------------------------------------------------------------------
# Park RAMs
# ----------------------------------------------------------------------------

set ram_masters         {fakeregfile_128x64}
set ram_halo            {1.08 1.08}
set column_min          10.8

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_edges {
  west  {tile_req_* tile_fill_*}
  south {cell_in_* bev_out_* ring_* alarm_* core_clk core_rst_n scan_* test_mode}
}
set pin_layers          {M4 M5 M6}

# ----------------------------------------------------------------------------
# Grid and routing
# ----------------------------------------------------------------------------

set signal_layers       {M2 M7}
set allowed_layers      {M1 M7}
set supply_pin_layer    M9
set strap_pitch         5.4
set mesh_pitch          10.8

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Slew at the slow corner, which leaves the typical corner under the
# specification's 60 ps at register clock pins. Skew stays inside the 30 ps
# that port registers may lie from the mean.
set clock_slew          60
set clock_skew          30
set hang_ram_clocks     0
set hold_margin         5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains by clock: the scan port bits of each clock's chains. Bits 0 to 15
# belong to the banks. The ring's chains are the last two, as the
# constraints expect.
set scan_chains         {core_clk {16 17 18 19 20 21 22 23 24 25 26 27 28 29} ring_clk {30 31}}
set chain_limit         1000

# Inputs that reach a synchronizer's first stage.
set asynchronous_inputs {core_rst_n ring_rst_n}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups cover the logic so that each logic cell lies within 21 um of one
# at insertion, 4 um inside the specification's 25 um, which legalizing
# and repair eat into. They come to at least 1.5% of the level's
# standard-cell area, in LVT like most of its logic. Tiles of 18 um index
# them and weigh the share by control logic. None goes into a channel
# between two banks, which holds the banks' nets.
set spare_tile            18.0
set spare_reach           21.0
set spare_share           1.5

# Cover is counted in bins of 2 um. The top's share, not its cover, sets
# its count of groups, and bins of 1 um take the spare step over ten
# minutes.
set spare_bin             2.0

set spare_vt              L
set spare_channel_masters {bev_bank}
set spare_channel_gap     24.0

# Units by the instance of the register's module, and those of control
# logic, which get the denser share of groups.
set spare_units           {{^(u_[a-z_]+(\[[0-9]+\])?)\.} = {.} top}
set spare_control_units   {u_tile_dir u_fill u_park u_front u_xbar u_ring u_core_reset
                           u_ring_reset top}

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

set listed_misses [dict create]
