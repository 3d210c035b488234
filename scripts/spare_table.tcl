# ============================================================================
# spare_table.tcl: spare cells of a routed level and their reach
# ============================================================================

set level     $::env(SPARE_LEVEL)
set out_dir   $::env(SPARE_OUT)
set flow_dir  [file normalize [file join [file dirname [info script]] .. flow]]
set limit     25.0

switch $level {
  bev_bank   { source $flow_dir/bank/settings.tcl }
  bev_gather { source $flow_dir/top/settings.tcl }
  default    { error "unknown level $level" }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

read_db $::env(SPARE_DB)
source $flow_dir/netlist_trace.tcl
source $flow_dir/spare_places.tcl
file mkdir $out_dir

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS  $text"
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# The fault run takes every spare of one kind out of the database in
# memory, their dont_touch marks lifted first, which the count and the
# reach must both catch.
if {[info exists ::env(SPARE_FAULT_KIND)]} {
  foreach inst [$block getInsts] {
    if {[regexp "^spare_g\[0-9\]+_$::env(SPARE_FAULT_KIND)_" [$inst getName]]} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

set spares {}
array set kind_count {}
array set kind_places {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {![is_spare $inst]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+)(?:_(.+))?$} $name -> group kind copy]} {
    miss "spare $name has no group and kind in its name"
    continue
  }
  if {$kind eq "flop"} {
    set kind flop_$copy
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]

  # Resized, used or loose
  set property [odb::dbStringProperty_find $inst spare_cell]
  if {$property eq "NULL"} {
    miss "$name carries no record of its cell"
  } elseif {[$property getValue] ne [$master getName]} {
    miss "$name was made as [$property getValue] and is now [$master getName]"
  }
  set state free
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match flop_* $kind] &&
        ![string match tielo $kind] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set state used
    }
  }
  if {![string match flop_* $kind] && ![$inst isDoNotTouch]} {
    miss "$name is not dont_touch"
  }
  foreach halo $macro_boxes {
    lassign $halo x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      miss "$name stands in a macro's halo at [format %.2f,%.2f $x $y]"
    }
  }
  if {[in_channel $x $y]} {
    miss "$name stands in a channel between banks at [format %.2f,%.2f $x $y]"
  }
  lappend spares [list $name [$master getName] $x $y $group $kind $state]
  incr kind_count($kind)
  lappend kind_places($kind) [list $x $y]
}
if {[llength $spares] == 0} {
  error "no spare cells in $::env(SPARE_DB)"
}

set recorded [odb::dbIntProperty_find $block spare_cells]
if {$recorded eq "NULL"} {
  miss "the database holds no count of the spares made"
} elseif {[$recorded getValue] != [llength $spares]} {
  miss "[$recorded getValue] spares were made and [llength $spares] are left"
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

label_cells

# Spares of each kind in buckets of the limit's size
set bucket $limit
array set buckets {}
foreach kind [array names kind_places] {
  foreach place $kind_places($kind) {
    lassign $place x y
    lappend buckets($kind,[expr {int($x / $bucket)}],[expr {int($y / $bucket)}]) $place
  }
}

proc nearest {kind x y} {
  global buckets bucket kind_places
  set column [expr {int($x / $bucket)}]
  set row [expr {int($y / $bucket)}]
  set best 1e9
  for {set dy -1} {$dy <= 1} {incr dy} {
    for {set dx -1} {$dx <= 1} {incr dx} {
      set key $kind,[expr {$column + $dx}],[expr {$row + $dy}]
      if {![info exists buckets($key)]} {
        continue
      }
      foreach place $buckets($key) {
        lassign $place px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
      }
    }
  }
  if {$best <= $bucket} {
    return $best
  }
  if {[info exists kind_places($kind)]} {
    foreach place $kind_places($kind) {
      lassign $place px py
      set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
  }
  return $best
}

# Reach is measured to every kind of the mix, so a kind that is missing
# altogether is out of reach everywhere.
source $flow_dir/spare_mix.tcl
set gate_kinds {tielo}
foreach {kind cell count} $spare_mix {
  lappend gate_kinds $kind
}
set clocks [dict keys $scan_chains]

array set unit_cells {}
array set unit_gate {}
array set unit_clock_cells {}
array set unit_clock_reach {}
set apart {}
array set apart_reach {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [$inst getName]

  # Band repeaters, taps and fill in the channels are listed apart.
  if {[in_channel $x $y] && ![$master isBlock]} {
    set group [expr {[is_logic $inst] ? "channel logic" : "channel taps and fill"}]
    set d 0.0
    foreach kind $gate_kinds {
      set d [expr {max($d, [nearest $kind $x $y])}]
    }
    incr apart_cells($group)
    if {![info exists apart_reach($group)] || $d > $apart_reach($group)} {
      set apart_reach($group) $d
    }
    continue
  }
  if {![is_logic $inst]} {
    continue
  }
  set unit [unit_of $name]
  incr unit_cells($unit)
  lappend unit_bins([expr {int($x / 10)}],[expr {int($y / 10)}]) [list $x $y $unit]
  foreach kind $gate_kinds {
    set d [nearest $kind $x $y]
    if {![info exists unit_gate($unit)] || $d > [lindex $unit_gate($unit) 0]} {
      set unit_gate($unit) [list $d $kind $name]
    }
  }
  foreach clock [clocks_of $name] {
    if {$clock ni $clocks} {
      continue
    }
    incr unit_clock_cells($unit,$clock)
    set d [nearest flop_$clock $x $y]
    if {![info exists unit_clock_reach($unit,$clock)] || $d > [lindex $unit_clock_reach($unit,$clock) 0]} {
      set unit_clock_reach($unit,$clock) [list $d $name]
    }
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# The unit region of a spare is the unit of most logic cells within 10 um.
proc region_unit {x y} {
  global unit_bins
  array set votes {}
  set column [expr {int($x / 10)}]
  set row [expr {int($y / 10)}]
  for {set dy -1} {$dy <= 1} {incr dy} {
    for {set dx -1} {$dx <= 1} {incr dx} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {![info exists unit_bins($key)]} {
        continue
      }
      foreach cell $unit_bins($key) {
        lassign $cell cx cy unit
        if {abs($cx - $x) + abs($cy - $y) <= 10.0} {
          incr votes($unit)
        }
      }
    }
  }
  set best none
  set most 0
  foreach unit [lsort [array names votes]] {
    if {$votes($unit) > $most} {
      set best $unit
      set most $votes($unit)
    }
  }
  return $best
}

set table [open $out_dir/${level}_spares.tsv w]
puts $table "# Spare cells of $level, generated by scripts/spare_table.tcl from the routed database"
puts $table "instance\tcell\tx_um\ty_um\tgroup\tunit_region\tstate"
foreach spare [lsort -index 0 $spares] {
  lassign $spare name cell x y group kind state

  puts $table [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" $name $cell $x $y $group [region_unit $x $y] $state]
}
close $table

# Reach by unit and clock
set reach [open $out_dir/${level}_reach.tsv w]
puts $reach "# Reach of $level's logic cells to their nearest spares, generated by scripts/spare_table.tcl"
set header "unit\tcells\tgate_um\tfarthest_kind"
foreach clock $clocks {
  append header "\t${clock}_cells\t${clock}_flop_um"
}
puts $reach $header
puts [format "%-14s %7s %8s %-8s %s" unit cells gate kind "flops by clock (cells, um)"]
foreach unit [lsort [array names unit_cells]] {
  lassign $unit_gate($unit) gate_reach kind cell
  set line [format "%s\t%d\t%.1f\t%s" $unit $unit_cells($unit) $gate_reach $kind]
  set text [format "%-14s %7d %8.1f %-8s" $unit $unit_cells($unit) $gate_reach $kind]
  if {$gate_reach > $limit} {
    miss [format "%s: %s lies %.1f um from the nearest spare %s" $unit $cell $gate_reach $kind]
  }
  foreach clock $clocks {
    if {[info exists unit_clock_cells($unit,$clock)]} {
      lassign $unit_clock_reach($unit,$clock) flop_reach cell
      append line [format "\t%d\t%.1f" $unit_clock_cells($unit,$clock) $flop_reach]
      append text [format "  %s %d %.1f" $clock $unit_clock_cells($unit,$clock) $flop_reach]
      if {$flop_reach > $limit} {
        miss [format "%s: %s lies %.1f um from the nearest spare flop on %s" $unit $cell $flop_reach $clock]
      }
    } else {
      append line "\t0\t-"
    }
  }
  puts $reach $line
  puts $text
}
foreach group [lsort [array names apart_cells]] {
  puts $reach [format "%s\t%d\t%.1f\tall" $group $apart_cells($group) $apart_reach($group)]
  puts [format "%-14s %7d %8.1f (listed apart)" $group $apart_cells($group) $apart_reach($group)]
}
close $reach

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set groups {}
set used 0
foreach spare $spares {
  lappend groups [lindex $spare 4]
  if {[lindex $spare 6] eq "used"} {
    incr used
  }
}
set kinds {}
foreach kind [lsort [array names kind_count]] {
  lappend kinds "$kind $kind_count($kind)"
}
puts [format "spares: %s, %d cells in %d groups, %d used, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $level [llength $spares] [llength [lsort -unique $groups]] $used $spare_area \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts "spares by kind: [join $kinds {, }]"
if {[llength $misses] > 0} {
  puts "spares: fail, [llength $misses] misses"
  exit 1
}
puts "spares: pass, every logic cell within $limit um of a spare of each kind and of a spare flop of its clock"
