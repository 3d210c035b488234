# ============================================================================
# spare_places.tcl: macro halos and bank channels that spares keep out of
# ============================================================================

# Sourced with the database open and the level's settings read.
set block [ord::get_db_block]
set core  [$block getCoreArea]

# A group takes about 4 um either side of its anchor.
set group_reach 4.0

# No group stands in a macro's halo or in a channel between two of the
# level's hardened blocks: the channels carry the blocks' nets and, between
# u_bank2 and u_bank1, the repeater band alone.
set keep_out {}
set macro_boxes {}
set channel_boxes {}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] in $spare_channel_masters} {
      lassign $bank_halo halo_x halo_y
    } else {
      lassign $ram_halo halo_x halo_y
    }
    set halo_box [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
                       [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
    lappend macro_boxes $halo_box
    lappend keep_out [list {*}$halo_box 0.0]
    if {[[$inst getMaster] getName] in $spare_channel_masters} {
      lappend blocks [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
foreach a $blocks {
  foreach b $blocks {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 < $x1 && $ay1 <= $by0 && $by0 - $ay1 <= $spare_channel_gap} {
      lappend channel_boxes [list $x0 $ay1 $x1 $by0]
    }
    if {$y0 < $y1 && $ax1 <= $bx0 && $bx0 - $ax1 <= $spare_channel_gap} {
      lappend channel_boxes [list $ax1 $y0 $bx0 $y1]
    }
  }
}

# A channel runs on along its length to a block or the core's edge that
# closes it within the same gap, such as the band's east end at u_bank3.
proc close_channel {box} {
  global blocks spare_channel_gap core
  lassign $box x0 y0 x1 y1
  set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  if {$x1 - $x0 > $y1 - $y0} {
    set low [lindex $core_box 0]
    set high [lindex $core_box 2]
    set west [expr {$x0 - $low <= $spare_channel_gap ? $low : $x0}]
    set east [expr {$high - $x1 <= $spare_channel_gap ? $high : $x1}]
    foreach wall $blocks {
      lassign $wall wx0 wy0 wx1 wy1
      if {$wy0 <= $y0 && $wy1 >= $y1} {
        if {$wx0 >= $x1 && $wx0 - $x1 <= $spare_channel_gap} {
          set east [expr {$east == $x1 ? $wx0 : min($east, $wx0)}]
        }
        if {$wx1 <= $x0 && $x0 - $wx1 <= $spare_channel_gap} {
          set west [expr {$west == $x0 ? $wx1 : max($west, $wx1)}]
        }
      }
    }
    return [list $west $y0 $east $y1]
  }
  set low [lindex $core_box 1]
  set high [lindex $core_box 3]
  set south [expr {$y0 - $low <= $spare_channel_gap ? $low : $y0}]
  set north [expr {$high - $y1 <= $spare_channel_gap ? $high : $y1}]
  foreach wall $blocks {
    lassign $wall wx0 wy0 wx1 wy1
    if {$wx0 <= $x0 && $wx1 >= $x1} {
      if {$wy0 >= $y1 && $wy0 - $y1 <= $spare_channel_gap} {
        set north [expr {$north == $y1 ? $wy0 : min($north, $wy0)}]
      }
      if {$wy1 <= $y0 && $y0 - $wy1 <= $spare_channel_gap} {
        set south [expr {$south == $y0 ? $wy1 : max($south, $wy1)}]
      }
    }
  }
  return [list $x0 $south $x1 $north]
}
set closed {}
foreach box $channel_boxes {
  set box [close_channel $box]
  lappend closed $box
  lappend keep_out [list {*}$box $group_reach]
}
set channel_boxes $closed

proc kept_free {x y} {
  global keep_out
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1 margin
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# Global placement leaves some cells over the macros. Each is counted at
# the nearest edge of the macro's halo, where legalizing will put it.
# Macros that abut along a whole edge count as one.
proc merge_boxes {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set count [llength $boxes]
    for {set i 0} {$i < $count && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
        lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
        lassign [lindex $boxes $j] bx0 by0 bx1 by1
        if {($ay0 == $by0 && $ay1 == $by1 && $ax0 <= $bx1 && $bx0 <= $ax1) ||
            ($ax0 == $bx0 && $ax1 == $bx1 && $ay0 <= $by1 && $by0 <= $ay1)} {
          set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                          [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
          set boxes [lreplace [lreplace $boxes $j $j] $i $i $union]
          set merged 1
        }
      }
    }
  }
  return $boxes
}
set macro_boxes [merge_boxes $macro_boxes]

proc inside_core {x y} {
  global core_box
  lassign $core_box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

proc legal_place {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set edges {}
    foreach edge [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                       [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]] {
      if {[inside_core {*}[lrange $edge 1 2]]} {
        lappend edges $edge
      }
    }
    if {[llength $edges] > 0} {
      lassign [lindex [lsort -real -index 0 $edges] 0] gap x y
    }
  }
  return [list $x $y]
}

# Cells in a channel between banks: repeaters of the banks' nets, which a
# logic fix does not land on. Reach is listed for them apart.
proc in_channel {x y} {
  global channel_boxes
  foreach box $channel_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
