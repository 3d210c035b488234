# ============================================================================
# macros.tcl: bank stack, mirrored bank and park RAMs of bev_gather
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
open_stage 2_pins

set block       [ord::get_db_block]
set die         [$block getDieArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set half_height [expr {$die_height / 2}]
set strip       [floorplan_figure west_strip]
set stack_west  [floorplan_figure stack_west]

set bank_master [[ord::get_db] findMaster bev_bank]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

proc place_fixed {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "%-22s %-3s at %9.3f %9.3f" $name $orient $x $y]
}

# ----------------------------------------------------------------------------
# Bank stack
# ----------------------------------------------------------------------------

# u_bank2 sits on the west strip, u_bank1 and u_bank0 above it across the
# channels. Each is two M5 tracks east of the bank below: its pins stay on
# the M5 tracks, which the router needs to reach them, and the wires to the
# upper banks pass between the lower banks' pins.
# The channel above u_bank2 is the repeater channel.
set y [expr {$core_margin + $strip}]
set x $stack_west
foreach name {u_bank2 u_bank1 u_bank0} gap [list $repeater_channel $channel 0] {
  place_fixed $name $x $y R0
  set y [expr {$y + $bank_height + $gap}]
  set x [expr {$x + $stack_step}]
}

# u_bank3 is mirrored so that its pin group faces the inner corner of the
# L, and lies flush with the east edge and under the notch. Its mirrored
# pins land on the same M7 and M5 tracks as u_bank2's.
set pin_offset [expr {fmod(0.028 - $bank_width, 0.192) + 0.192}]
set east_x [expr {$die_width - $core_margin - $bank_width}]
set east_x [expr {$east_x - fmod($east_x - $pin_offset + 0.192 * 1000, 0.192)}]
place_fixed u_bank3 $east_x [expr {$half_height - $core_margin - $bank_height}] MY

# ----------------------------------------------------------------------------
# Park RAMs
# ----------------------------------------------------------------------------

# Two columns of two in the south-east corner, pin edges west. The east
# column's pins face rows one column wide; the west column's face the
# east part of the strip. Bases on the 0.048 um grid put the pins on M4
# tracks.
set parks [instances_of [lindex $ram_masters 0]]
set park_master [[lindex $parks 0] getMaster]
set park_width  [um [$park_master getWidth]]
set park_height [um [$park_master getHeight]]
lassign $ram_halo park_halo_x park_halo_y

set east_column [expr {$die_width - $core_margin - $park_width}]
set west_column [expr {$east_column - $column_min - 2 * $park_halo_x - $park_width}]
set base [expr {ceil(($core_margin) / 0.048) * 0.048}]
set rows [list $base [expr {ceil(($base + $park_height + 2 * $park_halo_y) / 0.048) * 0.048}]]
foreach inst $parks x [list $west_column $west_column $east_column $east_column] \
        y [list [lindex $rows 0] [lindex $rows 1] [lindex $rows 0] [lindex $rows 1]] {
  place_fixed [$inst getName] $x $y R0
}

# ----------------------------------------------------------------------------
# Register bands
# ----------------------------------------------------------------------------

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

# Registers on the nets of a bank's functional pins: the drivers of its
# inputs and the loads of its outputs.
proc bank_registers {bank} {
  set registers {}
  foreach iterm [$bank getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" ||
        [regexp {^(core_clk|core_rst_n|scan_|test_mode)} $pin]} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $bank && [is_register $inst]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

set band_of [dict create]
set shared {}
foreach {banks anchor} $register_bands {
  foreach name $banks {
    foreach inst [bank_registers [$block findInst $name]] {
      set key [$inst getName]
      if {[dict exists $band_of $key] && [dict get $band_of $key] ne $anchor} {
        lappend shared $key
      }
      dict set band_of $key $anchor
    }
  }
}

foreach {banks anchor} $register_bands {
  set box [[$block findInst $anchor] getBBox]
  set top [expr {[$box yMin] - [dbu [lindex $bank_halo 1]]}]
  set region [odb::dbRegion_create $block band_$anchor]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {$top - [dbu $register_band]}] [$box xMax] $top
  set group [odb::dbGroup_create $region band_$anchor]
  set members 0
  dict for {key band} $band_of {
    if {$band eq $anchor && $key ni $shared} {
      $group addInst [$block findInst $key]
      incr members
    }
  }
  if {$members == 0} {
    error "no register serves the banks $banks"
  }
  puts "Band below $anchor: $members registers"
}
puts "Registers shared across bands: [llength [lsort -unique $shared]]"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Row pieces too short for a tap of their own are dropped.
cut_rows -halo_width_x [lindex $bank_halo 0] -halo_width_y [lindex $bank_halo 1] -row_min_width 14.0

# The channel below u_bank0 stays plain: its rows are removed, so that
# only the M7 wires and their drops onto the pins use it. The repeater
# channel keeps the rows between the halos, and a placement blockage over
# them keeps every cell but the repeaters out.
set far_bank  [[$block findInst u_bank0] getBBox]
set near_bank [[$block findInst u_bank1] getBBox]
set low_bank  [[$block findInst u_bank2] getBBox]
set removed 0
set band_rows 0
set band_x0 ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [$low_bank xMin] || [$box xMin] >= [$far_bank xMax]} {
    continue
  }
  if {[$box yMin] >= [$near_bank yMax] && [$box yMax] <= [$far_bank yMin]} {
    odb::dbRow_destroy $row
    incr removed
  } elseif {[$box yMin] >= [$low_bank yMax] && [$box yMax] <= [$near_bank yMin]} {
    # The band ends at u_bank2's east edge, where the strip closed to
    # routing begins: cells placed past it had no tracks to leave by.
    lassign [$row getOrigin] origin_x origin_y
    set sites [expr {([$low_bank xMax] - $origin_x) / [$row getSpacing]}]
    set params [list [$row getName] [$row getSite] $origin_x $origin_y [$row getOrient] \
                  [$row getDirection] $sites [$row getSpacing]]
    odb::dbRow_destroy $row
    set row [odb::dbRow_create $block {*}$params]
    set box [$row getBBox]
    incr band_rows
    if {$band_x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] band_x0 band_y0 band_x1 band_y1
    }
    set band_x0 [expr {min($band_x0, [$box xMin])}]
    set band_y0 [expr {min($band_y0, [$box yMin])}]
    set band_x1 [expr {max($band_x1, [$box xMax])}]
    set band_y1 [expr {max($band_y1, [$box yMax])}]
  }
}
puts "Rows removed from the channel below u_bank0: $removed"
if {$band_rows == 0} {
  error "the repeater channel has no rows"
}
odb::dbBlockage_create $block $band_x0 $band_y0 $band_x1 $band_y1
puts [format "Repeater band: %d rows, %.2f to %.2f um high, %.2f to %.2f um wide" \
  $band_rows [um $band_y0] [um $band_y1] [um $band_x0] [um $band_x1]]

# The strips beside the stack, between the die edge, the notch and u_bank3,
# hold no cells and would draw the upper banks' wires off their M7 tracks.
# They are closed to routing, so that every wire to an upper bank rises over
# the banks below it. The channels stay open on every layer. The closures
# make them dead ends that only the upper banks' wires enter, and these
# step sideways there onto registers that lie a few microns off their pins.
# Closed below M5, a channel had six tracks a gcell row and overflowed.
proc close_layers {layers x0 y0 x1 y1} {
  foreach layer $layers {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}
set lower [[$block findInst u_bank2] getBBox]
set upper [[$block findInst u_bank0] getBBox]
set east_bank [[$block findInst u_bank3] getBBox]
set all_layers {M1 M2 M3 M4 M5 M6 M7}
close_layers $all_layers 0 [um [$lower yMin]] [um [$lower xMin]] $die_height
close_layers $all_layers [um [$lower xMax]] [um [$east_bank yMin]] [um [$east_bank xMin]] $half_height
close_layers $all_layers [um [$upper xMax]] $half_height [expr {$die_width / 2}] $die_height

# Cells in the pocket east of u_bank2 and below u_bank3 reach the stack's
# pins only round u_bank2's south-east corner, where the gcell row along the
# bank's edge has about 15 tracks. Repair put fill buffers and request
# drivers there and overflowed that corner, so the pocket holds no cells
# from the foot of the register band up to u_bank3. Its west edge clears
# the row-end taps.
lassign $bank_halo halo_x halo_y
set pocket_west   [expr {[$lower xMax] + [dbu [expr {$halo_x + 0.216}]]}]
set pocket_bottom [expr {[$lower yMin] - [dbu [expr {$halo_y + $register_band}]]}]
odb::dbBlockage_create $block $pocket_west $pocket_bottom [$east_bank xMin] [$east_bank yMin]

# Every wire that leaves the register band eastwards crosses the band's
# last gcells, so the band's east end under the corner holds no cells.
set band_top [expr {[$lower yMin] - [dbu $halo_y]}]
odb::dbBlockage_create $block [expr {[$lower xMax] - [dbu $corner_clearance]}] $pocket_bottom \
  $pocket_west $band_top

check_macros

save_stage 3_macros
