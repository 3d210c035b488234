# ============================================================================
# eco_patch.tcl: logic patch on a released routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

# The base is a released level's ECO database, rebuilt from its own commit.
read_db $::env(ECO_BASE_DB)
read_timing

set_routing_layers -signal [join $signal_layers -]
source $platform/setRC.tcl
set reports $build_dir/reports
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]

proc timing_figures {} {
  global corners
  return [list [worst_slack -max -corner [lindex $corners 0]] [worst_slack -min -corner [lindex $corners end]]]
}

read_spef $::env(ECO_BASE_SPEF)
lassign [timing_figures] setup_before hold_before

# Places and sizes of the base, to count what the patch moved or resized.
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set new_insts    {}
set touched_nets {}
set removed      0

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc patch_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "patch: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc patch_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no cell $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "patch: instance $name exists already"
  }
  # The database keeps the brackets of a flattened name escaped.
  set name [string map {[ {\[} ] {\]}} $name]
  lappend ::new_insts [odb::dbInst_create $::block $master $name]
}

proc patch_disconnect {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: $name/$pin is not connected"
  }
  lappend ::touched_nets [$iterm getNet]
  $iterm disconnect
}

proc patch_connect {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    error "patch: $name/$pin is connected already"
  }
  set net [find_net $net_name]
  $iterm connect $net
  lappend ::touched_nets $net
}

proc patch_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend ::touched_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)
global_connect
puts "patch: [llength $new_insts] cells added, $removed removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that it connects,
# new cells that others place in later rounds.
set unplaced $new_insts
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend left $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "patch: [llength $unplaced] new cells connect no placed cell"
}

# Only new cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# A clock leaf that gained a flop is routed again like any other net. A net
# that lost its last pin goes.
set rerouted 0
set emptied 0
foreach net [lsort -unique $touched_nets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
    continue
  }
  incr rerouted
}
puts "patch: $rerouted nets to route again, $emptied emptied nets removed"
global_route -end_incremental
detailed_route -output_drc $reports/patch_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]

# The repair of the finish stage, on extracted wires, where the patch lost
# setup or hold.
extract_parasitics -ext_model_file $rules
lassign [timing_figures] setup_patched hold_patched
puts [format "patch: setup %.1f ps, hold %.1f ps before repair" $setup_patched $hold_patched]
# Cells of the base stay where they are through the repair too.
if {$setup_patched < 0 || $hold_patched < $hold_margin} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  run_hook routed_repair
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# The router's check of the patched layout is the ECO stage's report, which
# the final report reads.
detailed_route -check_only -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
set file [open $reports/eco_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
if {$violations > 0} {
  error "patch: $violations router violations are left"
}

# ----------------------------------------------------------------------------
# Scan chain report
# ----------------------------------------------------------------------------

# The base's chain report, with each new flop ahead of the flop that its
# output now feeds through the chain's buffers.
proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set step 0} {$step < 50} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $cell
      }
      if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]] && [$iterm isInputSignal]} {
        set next [[$cell findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set ahead [dict create]
foreach inst $new_insts {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set next [next_flop $inst]
  if {$next eq ""} {
    error "patch: the new flop [$inst getName] feeds no scan input"
  }
  dict set ahead [$next getName] [$inst getName]
}
proc with_new {name} {
  set names [list $name]
  while {[dict exists $::ahead $name]} {
    set name [dict get $::ahead $name]
    set names [linsert $names 0 $name]
  }
  return $names
}
set base_report [open [file join [file dirname $::env(ECO_BASE_DB)] reports scan_chains.txt]]
set chains {}
foreach line [split [read $base_report] \n] {
  if {[regexp {^chain (\d+) (\S+) \d+$} $line -> port clock]} {
    lappend chains [list $port $clock {}]
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    set chain [lindex $chains end]
    lset chains end 2 [concat [lindex $chain 2] [with_new $flop]]
  }
}
close $base_report
set report [open $reports/scan_chains.txt w]
set joined 0
foreach chain $chains {
  lassign $chain port clock flops
  puts $report "chain $port $clock [llength $flops]"
  foreach flop $flops {
    puts $report "  $flop"
  }
  incr joined [llength $flops]
}
close $report
puts "patch: scan chain report with $joined flops, [dict size $ahead] of them new"

# ----------------------------------------------------------------------------
# Views and record
# ----------------------------------------------------------------------------

save_stage 14_eco
write_def $build_dir/final.def
write_verilog $build_dir/final.v
extract_parasitics -ext_model_file $rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
lassign [timing_figures] setup_after hold_after

# Cells of the base that moved, changed size or went, fillers left out.
set moved {}
set resized {}
set gone 0
dict for {name place} $base_places {
  lassign $place x y master
  if {[string match FILLER* $master]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $base_places [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added
  }
}

# Clock of each new register or gate against the other sinks of its leaf,
# each the mean of its earliest and latest arrival over both corners.
proc clock_mean {inst} {
  set pin [get_pins "[$inst getName]/CLK"]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2}]
}
set clock_report [open $reports/patch_clock.txt w]
puts $clock_report [format "%-48s %-28s %9s %9s %8s" register leaf arrival others skew]
foreach inst $new_insts {
  if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set own [clock_mean $inst]
  set others {}
  foreach iterm [$leaf getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm getInst] eq $inst} {
      continue
    }
    lappend others [clock_mean [$iterm getInst]]
  }
  if {[llength $others] == 0} {
    error "patch: [$inst getName] is alone on its clock leaf [$leaf getName]"
  }
  set mean [expr {[tcl::mathop::+ {*}$others] / double([llength $others])}]
  puts $clock_report [format "%-48s %-28s %9.1f %9.1f %8.1f" [$inst getName] [$leaf getName] $own $mean [expr {$own - $mean}]]
}
close $clock_report

set summary [open $reports/eco_summary.txt w]
puts $summary [format "%-28s %s" "patch from" $::env(ECO_PATCH)]
puts $summary [format "%-28s %10d" "cells added" $added]
puts $summary [format "%-28s %10d" "cells removed" $gone]
puts $summary [format "%-28s %10d" "cells resized" [llength $resized]]
puts $summary [format "%-28s %10d" "cells moved" [llength $moved]]
puts $summary [format "%-28s %10d" "nets rerouted by the patch" $rerouted]
puts $summary [format "%-28s %10.1f %10.1f" "setup slack (ps)" $setup_before $setup_after]
puts $summary [format "%-28s %10.1f %10.1f" "hold slack (ps)" $hold_before $hold_after]
puts $summary [format "%-28s %10d" "router violations" $violations]
foreach name [lrange $moved 0 19] {
  puts $summary "moved: $name"
}
close $summary
puts "patch: setup [format %.1f $setup_before] to [format %.1f $setup_after] ps, hold [format %.1f $hold_before] to [format %.1f $hold_after] ps"
