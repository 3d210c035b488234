# ============================================================================
# eco.tcl: sizing and buffering on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 13_finish

set_routing_layers -signal [join $signal_layers -]
source $platform/setRC.tcl
set reports $build_dir/reports
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]

# Margins of a plan, in ps. Sign-off's hold endpoints under the bank's repair
# margin get delay cells, each of about eco_hold_step at the fast corner.
set eco_setup_margin    0
set eco_hold_margin     10
set eco_hold_cell       BUFx2_ASAP7_75t_L
set eco_hold_step       8

# Setup at the first corner of the session, hold at the last.
proc timing_figures {} {
  global corners
  return [list [worst_slack -max -corner [lindex $corners 0]] [worst_slack -min -corner [lindex $corners end]]]
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# Every change is one call of these procedures, so that a list planned from
# sign-off reports can be committed and replays exactly in a rebuild.
set changed_insts {}
set changed_nets  {}
set change_count  0

proc touch_inst {inst} {
  lappend ::changed_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend ::changed_nets $net
    }
  }
}

# A delay cell ahead of one data pin. It is placed at the pin's cell and
# legalized later.
proc eco_hold_buffer {pin_name cell name} {
  set pin [get_pins $pin_name]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  touch_inst $inst
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list [um $x] [um $y]] \
                -buffer_name $name -net_name ${name}_net]
  touch_inst [$::block findInst [get_full_name $buffer]]
  incr ::change_count
  puts "eco: $cell ahead of $pin_name"
}

proc eco_resize {inst_name cell} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  if {[string match spare_* $inst_name]} {
    error "eco: $inst_name is a spare, which a resize may not take"
  }
  set old [[$inst getMaster] getName]

  # The level's own repeaters are dont_touch against repair, not against a
  # listed change, so the mark is lifted for the swap and set again.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $inst_name $cell
  $inst setDoNotTouch $kept
  touch_inst $inst
  incr ::change_count
  puts "eco: $inst_name from $old to $cell"
}

# ----------------------------------------------------------------------------
# Plan from sign-off reports
# ----------------------------------------------------------------------------

# The next drive of a cell's family in the same Vt, or nothing at the top.
proc next_drive {master_name} {
  if {![regexp {^(.*)x([0-9]+)(p([0-9]+))?(f?)_ASAP7_75t_([A-Z]+)$} $master_name \
          -> family whole - fraction fast vt]} {
    return ""
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : double("0.$fraction"))}]
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.*)x([0-9]+)(p([0-9]+))?(f?)_ASAP7_75t_([A-Z]+)$} $name \
              -> other_family other_whole - other_fraction other_fast other_vt]} {
        continue
      }
      if {$other_family ne $family || $other_vt ne $vt || $other_fast ne $fast} {
        continue
      }
      set other [expr {$other_whole + ($other_fraction eq "" ? 0 : double("0.$other_fraction"))}]
      if {$other > $drive && $other < $best_drive} {
        set best $name
        set best_drive $other
      }
    }
  }
  return $best
}

# Paths of one report: endpoint pin, slack in ps, and the cell pins of the
# data path with their incremental delays.
proc read_paths {file} {
  set paths {}
  set stream [open $file]
  set in_data 0
  set pins {}
  set last_pin ""
  foreach line [split [read $stream] \n] {
    if {[string match "Startpoint:*" $line]} {
      set in_data 1
      set pins {}
      set last_pin ""
    } elseif {$in_data && [regexp {^\s*(?:[0-9]+\s+[-0-9.]+\s+)?[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ [v^] (\S+) \((\S+)\)} $line -> delay pin cell]} {
      lappend pins [list $pin $cell $delay]
      set last_pin $pin
    } elseif {$in_data && [string match "*data arrival time*" $line]} {
      set in_data 0
      set endpoint $last_pin
      set data $pins
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {![info exists endpoint]} {
        error "eco: $file has a slack line with no path"
      }
      lappend paths [list $endpoint [expr {1000.0 * $slack}] $data]
      unset endpoint
    }
  }
  close $stream
  return $paths
}

proc read_limits {file} {
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return $pins
}

proc plan_from_reports {folder count} {
  global eco_setup_margin eco_hold_margin eco_hold_cell eco_hold_step level
  set plan {}
  set holds [dict create]
  set resized [dict create]
  set read 0
  foreach mode_dir [lsort [glob -nocomplain -type d $folder/timing/*]] {
    foreach corner_dir [lsort [glob -nocomplain -type d $mode_dir/*]] {
      foreach report {setup.rpt hold.rpt max_slew.rpt max_capacitance.rpt} {
        if {![file exists $corner_dir/$report]} {
          error "eco: $corner_dir/$report is missing"
        }
      }
      incr read

      foreach path [read_paths $corner_dir/hold.rpt] {
        lassign $path endpoint slack
        if {$slack < $eco_hold_margin &&
            (![dict exists $holds $endpoint] || [dict get $holds $endpoint] > $slack)} {
          dict set holds $endpoint $slack
        }
      }

      # A late path gets its slowest cell one drive stronger.
      foreach path [read_paths $corner_dir/setup.rpt] {
        lassign $path endpoint slack data
        if {$slack >= $eco_setup_margin} {
          continue
        }
        set slowest ""
        set slowest_delay -1
        foreach stage [lrange $data 1 end-1] {
          lassign $stage pin cell delay
          if {$delay > $slowest_delay && [next_drive $cell] ne ""} {
            set slowest [file dirname $pin]
            set slowest_cell $cell
            set slowest_delay $delay
          }
        }
        if {$slowest ne "" && ![dict exists $resized $slowest]} {
          dict set resized $slowest [next_drive $slowest_cell]
        }
      }

      # A pin over its slew or capacitance limit gets its driver stronger.
      foreach report {max_slew.rpt max_capacitance.rpt} {
        foreach pin_name [read_limits $corner_dir/$report] {
          set net [get_nets -of_objects [get_pins $pin_name]]
          foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set inst_name [get_full_name [get_cells -of_objects $driver]]
            set cell [get_property [get_cells $inst_name] ref_name]
            if {![dict exists $resized $inst_name] && [next_drive $cell] ne ""} {
              dict set resized $inst_name [next_drive $cell]
            }
          }
        }
      }
    }
  }
  if {$read == 0} {
    error "eco: $folder holds no timing reports"
  }
  puts "eco: read the reports of $read modes and corners in $folder"

  dict for {inst_name cell} $resized {
    lappend plan [list eco_resize $inst_name $cell]
  }
  dict for {endpoint slack} [lsort -stride 2 -index 0 $holds] {
    set cells [expr {max(1, int(ceil(($eco_hold_margin - $slack) / $eco_hold_step)))}]
    puts [format "eco: hold %.1f ps at %s, %d cells" $slack $endpoint $cells]
    for {set n 0} {$n < $cells} {incr n} {
      lappend plan [list eco_hold_buffer $endpoint $eco_hold_cell eco_hold_[incr count]]
    }
  }
  return $plan
}

# ----------------------------------------------------------------------------
# Apply
# ----------------------------------------------------------------------------

# A run with sign-off reports plans changes and writes them after those of
# the level's list, which the next run of the stage then applies.
set list_file $::env(FLOW_ECO_CHANGES)
set stream [open $list_file]
set plan {}
set header {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    if {[llength $plan] == 0} {
      lappend header $line
    }
    continue
  }
  if {![regexp {^eco_(hold_buffer|resize) } $line]} {
    error "eco: $list_file has a line that is no change: $line"
  }
  lappend plan $line
}
close $stream

if {[info exists ::env(ECO_REPORTS)] && $::env(ECO_REPORTS) ne ""} {
  set planned [plan_from_reports $::env(ECO_REPORTS) [llength $plan]]
  set out [open $list_file w]
  puts $out "# [string repeat = 76]"
  puts $out "# [file tail $list_file]: ECO changes of $level"
  puts $out "# [string repeat = 76]"
  puts $out ""
  puts $out "# Generated by flow/eco.tcl (make eco-plan) from sign-off reports. The"
  puts $out "# ECO stage applies the changes in this order."
  foreach change [concat $plan $planned] {
    puts $out $change
  }
  close $out
  puts "eco: [llength $planned] changes planned, [llength [concat $plan $planned]] in $list_file"
  exit 0
}
# The finish stage's parasitics give the figures before the changes.
read_spef $build_dir/finish.spef
lassign [timing_figures] setup_before hold_before

puts "eco: [llength $plan] changes from $list_file"

if {[llength $plan] > 0} {
  remove_fillers
  global_route -start_incremental
  foreach change $plan {
    eval $change
  }

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed_insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]

  set fillers {}
  foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  check_supplies
}

# The router's check runs on every ECO database, changed or not.
detailed_route -check_only -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
set file [open $reports/eco_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
if {$violations > 0} {
  error "eco: $violations router violations are left"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 14_eco
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# An unchanged database keeps the finish stage's parasitics.
if {[llength $plan] > 0} {
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/final.spef
} else {
  file copy -force $build_dir/finish.spef $build_dir/final.spef
}
read_spef $build_dir/final.spef

lassign [timing_figures] setup_after hold_after
set summary [open $reports/eco_summary.txt w]
puts $summary [format "%-28s %s" "changes from" $list_file]
puts $summary [format "%-28s %10d" "changes" [llength $plan]]
puts $summary [format "%-28s %10.1f %10.1f" "setup slack (ps)" $setup_before $setup_after]
puts $summary [format "%-28s %10.1f %10.1f" "hold slack (ps)" $hold_before $hold_after]
puts $summary [format "%-28s %10d" "router violations" $violations]
close $summary
puts "eco: setup [format %.1f $setup_before] to [format %.1f $setup_after] ps, hold [format %.1f $hold_before] to [format %.1f $hold_after] ps, $violations router violations"
