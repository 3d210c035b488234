# ============================================================================
# routed_views.tcl: routed abstract, pin table and one corner's timing view
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------

# One row a signal pin, edge by edge, in order along each edge from its
# lower or western end.
proc write_pin_table {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gaps [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                       west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
        set edge south
        set nearest [dict get $gaps south]
        dict for {side gap} $gaps {
          if {$gap < $nearest} {
            set edge $side
            set nearest $gap
          }
        }
        set along [expr {$edge in {south north} ? $x : $y}]
        lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
                        [[$box getTechLayer] getName] [um $x] [um $y]]
      }
    }
  }
  if {[llength $rows] == 0} {
    error "routed_views.tcl: no signal pins"
  }

  set table [open $path w]
  puts $table "pin,direction,edge,layer,x_um,y_um"
  foreach row [lsort -index 0 [lsort -index 1 -integer $rows]] {
    lassign $row edge along name direction layer x y
    puts $table [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
  }
  close $table
  puts "Pin table: [llength $rows] pins"
}

# ----------------------------------------------------------------------------
# Abstract of an L-shaped outline
# ----------------------------------------------------------------------------

# The abstract's blockages cover the whole bounding box. Over an outline
# that is not a rectangle, each of them becomes the outline's polygon, so
# that the notch stays free for the neighbouring block and its wires.
proc fit_blockages_to_outline {path} {
  set polygon [[ord::get_db_block] getDieAreaPolygon]
  if {[$polygon isRect]} {
    return
  }
  set points {}
  foreach point [$polygon getPoints] {
    lassign $point x y
    lappend points [format "%.3f %.3f" [um $x] [um $y]]
  }
  set box [[ord::get_db_block] getDieArea]
  set full [list 0.0 0.0 [um [$box xMax]] [um [$box yMax]]]

  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set fitted 0
  set out {}
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x0 y0 x1 y1]} {
      set same 1
      foreach value [list $x0 $y0 $x1 $y1] expected $full {
        if {abs($value - $expected) > 0.0005} {
          set same 0
        }
      }
      if {$same} {
        set line "${indent}POLYGON [join $points { }] ;"
        incr fitted
      }
    }
    lappend out $line
  }
  if {$fitted == 0} {
    error "routed_views.tcl: no blockage of the abstract covers the bounding box"
  }
  set file [open $path w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "Abstract: $fitted blockages fitted to the outline"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The session loads one corner. The constraints leave out the outside
# drivers, since the model would otherwise count the clock port's driver
# into every arc.
if {[llength $corners] != 1} {
  error "routed_views.tcl: one corner a session, not $corners"
}
set corner [lindex $corners 0]
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
open_stage 14_eco
read_spef $build_dir/final.spef

# The view keeps the scan arcs that the functional mode holds off.
unset_case_analysis [get_ports {scan_en test_mode}]

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib

# The slow corner's session also writes the abstract and the pin table.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/${level}_routed.lef
  fit_blockages_to_outline $build_dir/${level}_routed.lef
  write_pin_table $build_dir/${level}_pins.csv
}
