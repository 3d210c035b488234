# ============================================================================
# spares.tcl: spare gates and flops for metal-only changes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netlist_trace.tcl]
open_stage 7_global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

if {[info exists ::env(FLOW_SPARES)] && !$::env(FLOW_SPARES)} {
  puts "Spare cells: none, the spare step is off"
  save_stage 7_spares
  exit
}

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------

source [file join $flow_dir spare_mix.tcl]

# Each spare keeps its cell's name as a property, so that the spare table
# can show that no stage resized it.
proc make_spare {cell name} {
  global block
  set inst [odb::dbInst_create $block [spare_master $cell] $name]
  odb::dbStringProperty_create $inst spare_cell [[$inst getMaster] getName]
  return $inst
}

proc spare_master {cell} {
  global spare_vt db
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "no master ${cell}_ASAP7_75t_$spare_vt"
  }
  return $master
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set group_area [master_area [spare_master $tie_low_cell]]
foreach {kind cell count} $spare_mix {
  set group_area [expr {$group_area + $count * [master_area [spare_master $cell]]}]
}
set flop_area [master_area [spare_master $flop_cell]]

# ----------------------------------------------------------------------------
# Places kept free
# ----------------------------------------------------------------------------

source [file join $flow_dir spare_places.tcl]

# Row segments by row, for the test whether a point lies on a row
array set row_spans {}
set first_row_y [um [[$block getCoreArea] yMin]]
set row_pitch [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([expr {round(([um [$box yMin]] - $first_row_y) / $row_pitch)}]) \
    [list [um [$box xMin]] [um [$box xMax]]]
}
proc on_row {x y} {
  global row_spans first_row_y row_pitch
  set index [expr {int(($y - $first_row_y) / $row_pitch)}]
  if {![info exists row_spans($index)]} {
    return 0
  }
  foreach span $row_spans($index) {
    lassign $span x0 x1
    if {$x >= $x0 + 1.0 && $x <= $x1 - 1.0} {
      return 1
    }
  }
  return 0
}

# A point off every row, such as a cell that global placement left in a gap
# between two RAMs, is counted at the nearest point of a row within 16 um.
proc nearest_row_point {x y} {
  global row_spans first_row_y row_pitch
  set index [expr {int(($y - $first_row_y) / $row_pitch)}]
  set best [list $x $y]
  set best_distance 1e9
  for {set step -60} {$step <= 60} {incr step} {
    if {![info exists row_spans([expr {$index + $step}])]} {
      continue
    }
    set row_y [expr {$first_row_y + ($index + $step + 0.5) * $row_pitch}]
    foreach span $row_spans([expr {$index + $step}]) {
      lassign $span x0 x1
      set px [expr {min(max($x, $x0), $x1)}]
      set d [expr {abs($px - $x) + abs($row_y - $y)}]
      if {$d < $best_distance} {
        set best [list $px $row_y]
        set best_distance $d
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Logic cells by tile
# ----------------------------------------------------------------------------

label_cells

set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set tiles_x [expr {int(ceil(([um [$core xMax]] - $core_x) / $spare_tile))}]

proc tile_of {x y} {
  global core_x core_y spare_tile tiles_x
  return [expr {int(($y - $core_y) / $spare_tile) * $tiles_x + int(($x - $core_x) / $spare_tile)}]
}

set cell_area 0.0
set channel_cells 0
set logic {}
array set tile_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  if {![is_logic $inst]} {
    continue
  }
  set box [$inst getBBox]
  lassign [legal_place [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [um [expr {([$box yMin] + [$box yMax]) / 2}]]] x y
  if {![on_row $x $y]} {
    lassign [nearest_row_point $x $y] x y
  }
  set name [$inst getName]
  if {[in_channel $x $y]} {
    incr channel_cells
    continue
  }
  set cell [list $name $x $y [unit_of $name] [clocks_of $name]]
  lappend logic $cell
  lappend tile_cells([tile_of $x $y]) $cell
}
puts [format "Logic cells: %d in %d tiles of %.1f um, %d more in channels, standard-cell area %.1f um2" \
  [llength $logic] [array size tile_cells] $spare_tile $channel_cells $cell_area]

# ----------------------------------------------------------------------------
# Group anchors
# ----------------------------------------------------------------------------

set anchors {}
array set tile_anchors {}
proc add_anchor {x y} {
  global anchors tile_anchors
  set tile [tile_of $x $y]
  lappend tile_anchors($tile) [llength $anchors]
  lappend anchors [list $x $y]
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Anchors of the tiles around a point, with their distance
proc nearest_anchor {x y {wanted {}}} {
  global tile_anchors anchors spare_tile core_x core_y tiles_x
  set best -1
  set best_distance 1e9
  set column [expr {int(($x - $core_x) / $spare_tile)}]
  set row [expr {int(($y - $core_y) / $spare_tile)}]
  for {set dy -2} {$dy <= 2} {incr dy} {
    for {set dx -2} {$dx <= 2} {incr dx} {
      set c [expr {$column + $dx}]
      if {$c < 0 || $c >= $tiles_x} {
        continue
      }
      set tile [expr {($row + $dy) * $tiles_x + $c}]
      if {![info exists tile_anchors($tile)]} {
        continue
      }
      foreach index $tile_anchors($tile) {
        if {$wanted ne "" && ![dict exists $wanted $index]} {
          continue
        }
        lassign [lindex $anchors $index] ax ay
        set d [distance $x $y $ax $ay]
        if {$d < $best_distance} {
          set best $index
          set best_distance $d
        }
      }
    }
  }
  return [list $best $best_distance]
}

# Groups cover the logic greedily: each goes where it brings the most
# uncovered cells within reach, counted in bins of the level's size. A bin
# counts as covered one bin inside the reach, so that every cell in it is.
set bin $spare_bin
proc bin_of {value origin} {
  global bin
  return [expr {int(($value - $origin) / $bin)}]
}
array set uncovered {}
array set bin_cells {}
foreach cell $logic {
  lassign $cell name x y
  set key "[bin_of $x $core_x],[bin_of $y $core_y]"
  incr uncovered($key)
  lappend bin_cells($key) $cell
}
set bin_reach [expr {int(($spare_reach - $bin) / $bin)}]
set offsets {}
for {set dy -$bin_reach} {$dy <= $bin_reach} {incr dy} {
  for {set dx -$bin_reach} {$dx <= $bin_reach} {incr dx} {
    if {abs($dx) + abs($dy) <= $bin_reach} {
      lappend offsets $dx $dy
    }
  }
}

# Candidates: the centre of every second bin each way that is free, inside
# the core and on a row, so that a group may also stand between two rows
# of cells, as in the columns between the RAMs.
set candidates {}
set columns [expr {int(([um [$core xMax]] - $core_x) / $bin)}]
set rows_of_bins [expr {int(([um [$core yMax]] - $core_y) / $bin)}]
for {set by 0} {$by < $rows_of_bins} {incr by 2} {
  for {set bx 0} {$bx < $columns} {incr bx 2} {
    set x [expr {$core_x + ($bx + 0.5) * $bin}]
    set y [expr {$core_y + ($by + 0.5) * $bin}]
    if {[inside_core $x $y] && ![kept_free $x $y] && [on_row $x $y] && [lindex [legal_place $x $y] 0] == $x &&
        [lindex [legal_place $x $y] 1] == $y} {
      lappend candidates [list $bx $by $x $y]
    }
  }
}

proc gain {bx by} {
  global offsets uncovered
  set total 0
  foreach {dx dy} $offsets {
    set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
    if {[info exists uncovered($key)]} {
      incr total $uncovered($key)
    }
  }
  return $total
}

set gains {}
foreach candidate $candidates {
  lappend gains [gain {*}[lrange $candidate 0 1]]
}
while {1} {
  set best -1
  set best_gain 0
  set index 0
  foreach value $gains {
    if {$value > $best_gain} {
      set best $index
      set best_gain $value
    }
    incr index
  }
  if {$best < 0} {
    break
  }
  lassign [lindex $candidates $best] cx cy x y
  add_anchor $x $y
  foreach {dx dy} $offsets {
    unset -nocomplain uncovered([expr {$cx + $dx}],[expr {$cy + $dy}])
  }
  set index 0
  foreach candidate $candidates {
    lassign $candidate bx by
    if {abs($bx - $cx) + abs($by - $cy) <= 2 * $bin_reach} {
      lset gains $index [gain $bx $by]
    }
    incr index
  }
}

# Groups whose cells the others cover too are dropped, the least useful
# first.
array set cover_count {}
foreach anchor $anchors {
  lassign $anchor x y
  set cx [bin_of $x $core_x]
  set cy [bin_of $y $core_y]
  foreach {dx dy} $offsets {
    set key [expr {$cx + $dx}],[expr {$cy + $dy}]
    if {[info exists bin_cells($key)]} {
      incr cover_count($key)
    }
  }
}
set kept {}
foreach anchor [lreverse $anchors] {
  lassign $anchor x y
  set cx [bin_of $x $core_x]
  set cy [bin_of $y $core_y]
  set needed 0
  foreach {dx dy} $offsets {
    set key [expr {$cx + $dx}],[expr {$cy + $dy}]
    if {[info exists bin_cells($key)] && $cover_count($key) < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $anchor
    continue
  }
  foreach {dx dy} $offsets {
    set key [expr {$cx + $dx}],[expr {$cy + $dy}]
    if {[info exists bin_cells($key)]} {
      incr cover_count($key) -1
    }
  }
}
set anchors {}
array unset tile_anchors
foreach anchor [lreverse $kept] {
  add_anchor {*}$anchor
}
set cover_groups [llength $anchors]

# Then one on every cell still out of reach, such as cells in bins that no
# free candidate reaches, on it or on the nearest free cell of its tile.
set missed {}
foreach cell $logic {
  lassign $cell name x y
  lassign [nearest_anchor $x $y] index d
  if {$index >= 0 && $d <= $spare_reach} {
    continue
  }
  if {![kept_free $x $y] && [on_row $x $y]} {
    add_anchor $x $y
    continue
  }
  set best ""
  set best_distance 1e9
  foreach other $tile_cells([tile_of $x $y]) {
    lassign $other other_name ox oy
    set od [distance $x $y $ox $oy]
    if {$od < $best_distance && ![kept_free $ox $oy] && [on_row $ox $oy]} {
      set best [list $ox $oy]
      set best_distance $od
    }
  }
  if {$best ne "" && $best_distance <= $spare_reach} {
    add_anchor {*}$best
  } else {
    lappend missed $name
    if {[llength $missed] <= 8} {
      puts [format "Out of reach: %s at %.1f %.1f" $name $x $y]
    }
  }
}
set reach_groups [expr {[llength $anchors] - $cover_groups}]

# Further groups up to the level's share of the standard-cell area, each to
# the tile with the most weighted cells per group. Control units count
# twice, since their fixes are the likely ones.
set target [expr {int($spare_share / 100.0 * $cell_area / ($group_area + $flop_area))}]
array set tile_weight {}
foreach tile [array names tile_cells] {
  set weight 0
  foreach cell $tile_cells($tile) {
    incr weight [expr {[lindex $cell 3] in $spare_control_units ? 2 : 1}]
  }
  set tile_weight($tile) $weight
}
while {[llength $anchors] < $target} {
  set best_tile ""
  set best_score 0
  foreach tile [lsort -integer [array names tile_weight]] {
    set groups [expr {[info exists tile_anchors($tile)] ? [llength $tile_anchors($tile)] : 0}]
    set score [expr {$tile_weight($tile) / double($groups + 1)}]
    if {$score > $best_score} {
      set best_tile $tile
      set best_score $score
    }
  }
  if {$best_tile eq ""} {
    break
  }

  # The free cell of the tile farthest from the tile's groups
  set best ""
  set best_distance -1
  foreach cell $tile_cells($best_tile) {
    lassign $cell name x y
    if {[kept_free $x $y] || ![on_row $x $y]} {
      continue
    }
    set d 1e9
    foreach index [expr {[info exists tile_anchors($best_tile)] ? $tile_anchors($best_tile) : {}}] {
      lassign [lindex $anchors $index] ax ay
      set d [expr {min($d, [distance $x $y $ax $ay])}]
    }
    if {$d > $best_distance} {
      set best [list $x $y]
      set best_distance $d
    }
  }
  if {$best eq ""} {
    unset tile_weight($best_tile)
    continue
  }
  add_anchor {*}$best
}
set share_groups [expr {[llength $anchors] - $cover_groups - $reach_groups}]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

# A group takes a flop of each clock whose cells lie nearer to it than to
# any other group, so that every cell reaches a spare flop of its own clock
# as near as its nearest group.
set clocks [dict keys $scan_chains]
array set group_clocks {}
array set group_cells {}
array set group_control {}
foreach cell $logic {
  lassign $cell name x y unit its_clocks
  lassign [nearest_anchor $x $y] index d
  if {$index < 0} {
    continue
  }
  incr group_cells($index)
  if {$unit in $spare_control_units} {
    incr group_control($index)
  }
  foreach clock $its_clocks {
    if {$clock in $clocks} {
      dict set group_clocks($index) $clock 1
    }
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Row segments by height, and the sites that fixed cells, hard
# blockages and spares already laid take in them
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set segments [lsort -integer -index 0 $segments]
set row_ys [lsort -integer -unique [lmap segment $segments {lindex $segment 0}]]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

array set taken {}
proc take {y x0 x1} {
  global taken
  lappend taken($y) [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take [$box yMin] [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach y $row_ys {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

# The first site at or right of x of a segment that starts at origin
proc on_sites {x origin} {
  global site_width
  return [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
}

# The first free place at or right of x in the row at y, within one
# segment, or -1
proc free_place {y x width} {
  global segments taken
  foreach segment $segments {
    lassign $segment sy sx0 sx1
    if {$sy != $y || $x + $width > $sx1} {
      continue
    }
    set left [on_sites [expr {max($x, $sx0)}] $sx0]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [expr {[info exists taken($y)] ? $taken($y) : {}}] {
        lassign $span t0 t1
        if {$left < $t1 && $left + $width > $t0} {
          set left [on_sites $t1 $sx0]
          set moved 1
        }
      }
    }
    if {$left + $width <= $sx1} {
      return $left
    }
  }
  return -1
}

proc orient_at {y} {
  global segments
  foreach segment $segments {
    if {[lindex $segment 0] == $y} {
      return [lindex $segment 3]
    }
  }
  return R0
}

# Each spare flop takes its scan enable from the net of the nearest scan
# flop, a leaf of the enable's tree that global placement buffered. On the
# port's own net the flops would stretch it across the level.
set enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      set box [$inst getBBox]
      lappend enable_leaves [list [um [$box xMin]] [um [$box yMin]] $net]
    }
  }
}
if {[llength $enable_leaves] == 0} {
  error "no scan flop has a scan enable"
}
proc enable_net_near {x y} {
  global enable_leaves
  set best ""
  set best_distance 1e9
  foreach leaf $enable_leaves {
    lassign $leaf lx ly net
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# The group's cells are laid on free sites of three rows about the
# anchor and fixed there, so that the placement that follows makes room
# for them rather than the legalizer shoving logic aside.
proc place_group {insts x y} {
  global row_ys row_height site_width
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3}]
  set anchor_row [lsearch -sorted -integer -bisect $row_ys [dbu $y]]
  set order {0 -1 1 -2 2 -3 3 -4 4}
  set line 0
  set position 0
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    if {$position > $row_width && $line < 2} {
      incr line
      set position 0
    }
    set placed 0
    foreach step [lrange $order $line end] {
      set index [expr {$anchor_row + $step}]
      if {$index < 0 || $index >= [llength $row_ys]} {
        continue
      }
      set row_y [lindex $row_ys $index]
      set start [expr {int(([dbu $x] - $row_width / 2 + $position) / $site_width) * $site_width}]
      set left [free_place $row_y $start $cell_width]
      if {$left < 0 || $left - $start > 4 * $row_width} {
        continue
      }
      $inst setOrient [orient_at $row_y]
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      take $row_y $left [expr {$left + $cell_width}]
      set placed 1
      break
    }
    if {!$placed} {
      error "no free site near [format %.2f,%.2f $x $y] for [$inst getName]"
    }
    set position [expr {$position + $cell_width}]
  }
}

set created 0
set flops 0
set control_groups 0
set spare_area 0.0
array set clock_flops {}
set report [open $build_dir/reports/spares.txt w]
set index -1
foreach anchor $anchors {
  incr index
  lassign $anchor x y
  set group [format g%03d $index]
  set prefix spare_$group
  set insts {}

  set tie [make_spare $tie_low_cell ${prefix}_tielo]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm [lindex [signal_pins [$tie getMaster] OUTPUT] 0]] connect $low
  $tie setDoNotTouch 1
  lappend insts $tie

  set mix $spare_mix
  if {[info exists group_control($index)] && 2 * $group_control($index) > $group_cells($index)} {
    lappend mix {*}$control_mix
    incr control_groups
  }
  array unset copies
  foreach {kind cell count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set number [expr {[info exists copies($kind)] ? $copies($kind) : 0}]
      incr copies($kind)
      set inst [make_spare $cell ${prefix}_${kind}_$number]
      foreach pin [signal_pins [$inst getMaster] INPUT] {
        [$inst findITerm $pin] connect $low
      }
      $inst setDoNotTouch 1
      lappend insts $inst
    }
  }

  # Spare flops are scan flops of their clock's chains, with only D tied.
  # The scan stitch rewires their scan input, so they take dont_touch only
  # ahead of repair.
  foreach clock $clocks {
    if {![info exists group_clocks($index)] || ![dict exists $group_clocks($index) $clock]} {
      continue
    }
    set clock_net [[$block findBTerm $clock] getNet]
    set flop [make_spare $flop_cell ${prefix}_flop_$clock]
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect [enable_net_near $x $y]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm QN] connect [odb::dbNet_create $block ${prefix}_flop_${clock}_qn]
    lappend insts $flop
    incr flops
    incr clock_flops($clock)
  }

  $low setDoNotTouch 1
  place_group $insts $x $y
  incr created [llength $insts]
  foreach inst $insts {
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
  }
  puts $report [format "%s %8.3f %8.3f %d" $group $x $y [llength $insts]]
}
close $report
global_connect
check_supplies
forget_drivers

# ----------------------------------------------------------------------------
# Placement about the spares
# ----------------------------------------------------------------------------

# The placement goes on from the present places without timing, since
# its timing mode buffers and sizes again, and rebuilt the scan enable's
# tree with the spares on the port's own net.
set_routing_layers -signal [join $signal_layers -]
global_placement -incremental -routability_driven -density $place_density
check_supplies
check_endpoints 1
forget_drivers

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts [format "Spare groups: %d (%d to cover the logic, %d for cells out of reach, %d for the share)" \
  [llength $anchors] $cover_groups $reach_groups $share_groups]
puts [format "Spare cells: %d, flops %d, control groups %d, area %.1f um2, %.2f%% of %.1f um2" \
  $created $flops $control_groups $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
foreach clock $clocks {
  puts [format "Spare flops on %-9s %d" $clock [expr {[info exists clock_flops($clock)] ? $clock_flops($clock) : 0}]]
}

# Reach at insertion, by unit
array set unit_reach {}
foreach cell $logic {
  lassign $cell name x y unit
  lassign [nearest_anchor $x $y] index d
  if {$index < 0} {
    set d 1e9
  }
  if {![info exists unit_reach($unit)] || $d > [lindex $unit_reach($unit) 1]} {
    set unit_reach($unit) [list $name $d]
  }
}
foreach unit [lsort [array names unit_reach]] {
  puts [format "Reach %-14s %6.1f um" $unit [lindex $unit_reach($unit) 1]]
}
if {[llength $missed] > 0} {
  error "[llength $missed] logic cells have no free place for a group within $spare_reach um, such as [lindex $missed 0]"
}

set property [odb::dbIntProperty_find $block spare_cells]
if {$property eq "NULL"} {
  odb::dbIntProperty_create $block spare_cells $created
} else {
  $property setValue $created
}

save_stage 7_spares
