# ============================================================================
# scan_stitch.tcl: scan chains ordered by placed location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netlist_trace.tcl]
open_stage 7_spares

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------

# Follows a data net back through buffers and inverters to a flop or an
# input port.
proc data_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Flops whose D a net reaches through buffers and inverters.
proc fanout_flops {net} {
  set flops {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
          }
        } elseif {[llength [input_pins $inst]] == 1} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $flops
}

# Whether a net reaches any pin through buffers and inverters that is not a
# flop's D.
proc fanout_logic {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      if {[llength [$current getBTerms]] > 0} {
        return 1
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[[$iterm getMTerm] getName] ne "D"} {
            return 1
          }
        } elseif {[llength [input_pins $inst]] == 1} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          return 1
        }
      }
    }
    set nets $next
  }
  return 0
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

array set domain_flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $clock]} {
    error "[$inst getName] is clocked from '$clock', which has no chains"
  }
  lappend domain_flops($clock) $inst
  dict set domain_of [$inst getName] $clock
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# A first stage takes its D from another clock's flop or from an
# asynchronous input, and its output feeds one flop alone. It is kept just
# ahead of that flop, so that no chain ends on it and its output feeds the
# second stage alone. A crossing register whose output feeds logic holds
# data under a synchronized enable and is chained like any other.
proc is_first_stage {inst clock} {
  global domain_of asynchronous_inputs
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} {
    return 0
  }
  if {[string match *dbBTerm* $source]} {
    return [expr {[$source getName] in $asynchronous_inputs}]
  }
  return [expr {[dict exists $domain_of [$source getName]] &&
                [dict get $domain_of [$source getName]] ne $clock}]
}

set follower [dict create]
foreach clock [array names domain_flops] {
  foreach inst $domain_flops($clock) {
    if {![is_first_stage $inst $clock]} {
      continue
    }
    set second [fanout_flops [[$inst findITerm QN] getNet]]
    if {[llength $second] != 1 || [fanout_logic [[$inst findITerm QN] getNet]]} {
      continue
    }
    dict set follower [$inst getName] $second
  }
}
set seconds {}
dict for {first second} $follower {
  lappend seconds [$second getName]
}
puts "Synchronizer first stages: [dict size $follower]"

# ----------------------------------------------------------------------------
# Chains per clock
# ----------------------------------------------------------------------------

# A clock with more flops than its ports' chains can hold at the limit is
# still stitched, evenly, so that the layout goes on; the floorplan check
# fails its chain length.
foreach {clock ports} $scan_chains {
  if {![info exists domain_flops($clock)]} {
    error "no scan flops on $clock"
  }
  set flops [llength $domain_flops($clock)]
  if {[llength $ports] * $chain_limit < $flops} {
    puts [format "Warning: %d %s flops on %d chains take %d a chain, over the limit of %d" \
      $flops $clock [llength $ports] [expr {int(ceil($flops / double([llength $ports])))}] $chain_limit]
  }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

proc flop_x {inst} { return [lindex [$inst getLocation] 0] }
proc flop_y {inst} { return [lindex [$inst getLocation] 1] }

proc by_x {a b} { return [expr {[flop_x $a] - [flop_x $b]}] }
proc by_y {a b} { return [expr {[flop_y $a] - [flop_y $b]}] }

# Each clock's flops are cut into vertical slabs of equal count, one per
# chain. A chain runs north through the west half of its slab and back
# south through the east half, snaking in bands of a few rows, so that it
# starts and ends near the south-edge scan ports.
proc serpentine {flops band northward} {
  set order {}
  set remaining [lsort -command by_y $flops]
  if {!$northward} {
    set remaining [lreverse $remaining]
  }
  set forward 1
  while {[llength $remaining] > 0} {
    set edge [flop_y [lindex $remaining 0]]
    set row {}
    while {[llength $remaining] > 0 && abs([flop_y [lindex $remaining 0]] - $edge) < $band} {
      lappend row [lindex $remaining 0]
      set remaining [lrange $remaining 1 end]
    }
    set row [lsort -command by_x $row]
    if {!$forward} {
      set row [lreverse $row]
    }
    set order [concat $order $row]
    set forward [expr {!$forward}]
  }
  return $order
}

proc order_slab {flops band} {
  set flops [lsort -command by_x $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] $band 1] \
                 [serpentine [lrange $flops $half end] $band 0]]
}

set band [dbu 5.4]
set chains {}
foreach {clock ports} $scan_chains {
  set count [llength $ports]
  set units {}
  foreach inst $domain_flops($clock) {
    if {[lsearch -exact $seconds [$inst getName]] < 0} {
      lappend units $inst
    }
  }
  set units [lsort -command by_x $units]
  set total [llength $domain_flops($clock)]
  set per_chain [expr {int(ceil($total / double($count)))}]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set slab {}
    set size 0
    while {$start < [llength $units] && $size < $per_chain} {
      set unit [lindex $units $start]
      lappend slab $unit
      incr size [expr {[dict exists $follower [$unit getName]] ? 2 : 1}]
      incr start
    }
    set flops {}
    foreach unit [order_slab $slab $band] {
      lappend flops $unit
      if {[dict exists $follower [$unit getName]]} {
        lappend flops [dict get $follower [$unit getName]]
      }
    }
    lappend chains [list $clock $flops]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan outputs leave synthesis driven by a constant through port
# buffers. The input of the buffer nearest the constant is moved to the
# chain's last flop, and a tie cell left without loads is removed.
proc drive_output {port_name net} {
  forget_drivers
  set load_net [port_net $port_name]
  while {1} {
    set driver [net_driver $load_net]
    if {$driver eq "NULL"} {
      [[ord::get_db_block] findBTerm $port_name] disconnect
      [[ord::get_db_block] findBTerm $port_name] connect $net
      return
    }
    set inst [$driver getInst]
    set inputs [input_pins $inst]
    if {[llength $inputs] == 0} {
      [[ord::get_db_block] findBTerm $port_name] disconnect
      [[ord::get_db_block] findBTerm $port_name] connect $net
      remove_if_unloaded $inst
      return
    }
    set upstream [[lindex $inputs 0] getNet]
    set upstream_driver [net_driver $upstream]
    if {$upstream_driver ne "NULL" && ![string match *dbBTerm* $upstream_driver] \
          && [llength [input_pins [$upstream_driver getInst]]] == 0} {
      set tie [$upstream_driver getInst]
      [lindex $inputs 0] disconnect
      [lindex $inputs 0] connect $net
      remove_if_unloaded $tie
      return
    }
    set load_net $upstream
  }
}

proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

set report [open $build_dir/reports/scan_chains.txt w]
set chain_ports {}
foreach {clock ports} $scan_chains {
  set chain_ports [concat $chain_ports $ports]
}
foreach port $chain_ports chain $chains {
  lassign $chain clock flops
  set net [port_net "scan_in\[$port\]"]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  drive_output "scan_out\[$port\]" $net
  puts [format "Chain %2d: %-9s %4d flops" $port $clock [llength $flops]]
  puts $report "chain $port $clock [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
}
close $report

save_stage 8_scan_stitch
