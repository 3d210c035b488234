# ============================================================================
# check_floorplan.tcl: placed layout against floorplan and scan targets
# ============================================================================

set root     [file normalize [file join [file dirname [info script]] ..]]
set level    $::env(FLOW_LEVEL)
set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)

switch $level {
  bev_bank   { source $root/flow/bank/settings.tcl }
  bev_gather { source $root/flow/top/settings.tcl }
  default    { error "unknown level $level" }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set failures 0
set listed   0

# A listed miss is printed as a miss with its reason and does not fail the
# run. A listed miss that now passes fails, so that the listing is removed.
proc result {item figure pass {detail ""}} {
  global failures listed listed_misses
  set reason ""
  if {[dict exists $listed_misses $item]} {
    set reason [dict get $listed_misses $item]
  }
  if {$pass && $reason eq ""} {
    set verdict PASS
  } elseif {$pass} {
    set verdict STALE
    incr failures
  } elseif {$reason ne ""} {
    set verdict "MISS (listed)"
    incr listed
  } else {
    set verdict MISS
    incr failures
  }
  puts [format "%-8s %-34s %-26s %s" [lindex $verdict 0] $item $figure $detail]
  if {$reason ne "" && !$pass} {
    puts [format "%-8s %-34s %s" "" "" $reason]
  }
  if {$pass && $reason ne ""} {
    puts "         $item is listed as a miss but passes: remove the listing"
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach input [list $def_file] {
  if {![file readable $input]} {
    error "cannot read $input"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $ram_masters {
  read_lef $platform/lef/$master.lef
}
if {$level eq "bev_gather"} {
  if {![file readable $::env(CHECK_BANK_LEF)] || ![file readable $::env(CHECK_BANK_DEF)]} {
    error "cannot read the bank's abstract or placed DEF"
  }
  read_lef $::env(CHECK_BANK_LEF)
}
read_def $def_file

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "$def_file holds no placed design"
}
set die [$block getDieArea]
set die_west  [um [$die xMin]]
set die_south [um [$die yMin]]
set die_east  [um [$die xMax]]
set die_north [um [$die yMax]]

puts "Floorplan check of $level from $def_file"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is the die less the core margin on every side. At the top the
# die is an L, so its core is the L less the margin.
proc core_area {} {
  global level die_west die_south die_east die_north core_margin notch
  set width  [expr {$die_east - $die_west - 2 * $core_margin}]
  set height [expr {$die_north - $die_south - 2 * $core_margin}]
  set area [expr {$width * $height}]
  if {$level eq "bev_gather"} {
    lassign [notch_box] west south east north
    set area [expr {$area - ($die_east - $core_margin - ($west - $core_margin)) \
                          * ($die_north - $core_margin - ($south - $core_margin))}]
  }
  return $area
}

# The notch is the upper-right quarter of the die's bounding box.
proc notch_box {} {
  global die_west die_south die_east die_north
  return [list [expr {($die_west + $die_east) / 2}] [expr {($die_south + $die_north) / 2}] \
               $die_east $die_north]
}

proc content_area {block {skip_blocks 0}} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    if {$skip_blocks && [$master getType] eq "BLOCK" && [lsearch -exact $::ram_masters $name] < 0} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [core_area]
if {$level eq "bev_bank"} {
  set content [content_area $block]
} else {
  # Each bank counts with its own cells, taps and RAMs, read from its DEF.
  set bank_db [odb::dbDatabase_create]
  odb::read_lef $bank_db $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    odb::read_lef $bank_db $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  odb::read_lef $bank_db $platform/lef/fakeram_256x128.lef
  odb::read_def [$bank_db getTech] $::env(CHECK_BANK_DEF)
  set bank_content [content_area [[$bank_db getChip] getBlock]]
  set banks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bev_bank"} {
      incr banks
    }
  }
  set content [expr {[content_area $block 1] + $banks * $bank_content}]
  puts [format "         bank content %.1f um2 in each of %d banks" $bank_content $banks]
}
set utilization [expr {100.0 * $content / $core}]
result utilization [format "%.2f %%" $utilization] [expr {$utilization >= $utilization_target}] \
  [format "target %.1f %%, %.1f of %.1f um2" $utilization_target $content $core]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

proc halo_of {inst} {
  global ram_halo
  if {[[$inst getMaster] getName] eq "bev_bank"} {
    return $::bank_halo
  }
  return $ram_halo
}

set intrusions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach macro $macros {
    lassign [halo_of $macro] halo_x halo_y
    set mbox [$macro getBBox]
    if {$x1 > [um [$mbox xMin]] - $halo_x + 1e-6 && $x0 < [um [$mbox xMax]] + $halo_x - 1e-6 &&
        $y1 > [um [$mbox yMin]] - $halo_y + 1e-6 && $y0 < [um [$mbox yMax]] + $halo_y - 1e-6} {
      incr intrusions
      if {$intrusions <= 5} {
        puts "         [$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
  if {$level eq "bev_gather"} {
    lassign [notch_box] nx ny
    if {$x1 > $nx - $core_margin + 1e-6 && $y1 > $ny - $core_margin + 1e-6} {
      incr intrusions
      puts "         [$inst getName] lies in the notch"
    }
  }
}
result keep-outs "$intrusions cells" [expr {$intrusions == 0}] \
  "halo [join $ram_halo { x }] um around [llength $macros] macros"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edge {box} {
  global level die_west die_south die_east die_north
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {abs($y0 - $die_south) < 1e-3} { return south }
  if {abs($x0 - $die_west)  < 1e-3} { return west }
  if {abs($y1 - $die_north) < 1e-3} { return north }
  if {abs($x1 - $die_east)  < 1e-3} { return east }
  if {$level eq "bev_gather"} {
    lassign [notch_box] nx ny
    if {abs($x1 - $nx) < 1e-3 || abs($y1 - $ny) < 1e-3} { return notch }
  }
  return inside
}

proc expected_edge {name} {
  global pin_edges
  foreach {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return none
}

set misplaced 0
set wrong_layer 0
set pin_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    incr misplaced
    puts "         $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge [pin_edge $box]
  set want [expected_edge $name]
  if {$edge ne $want} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "         $name on the $edge edge, wanted $want"
    }
  }
  if {[lsearch -exact $pin_layers [[$box getTechLayer] getName]] < 0} {
    incr wrong_layer
  }
  if {$edge eq "south"} {
    lappend pin_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  }
}
result "pin sides" "$misplaced misplaced" [expr {$misplaced == 0}] \
  "[llength [$block getBTerms]] ports"
result "pin layers" "$wrong_layer off layer" [expr {$wrong_layer == 0}] "allowed: $pin_layers"

if {$level eq "bev_bank"} {
  # One group at the east end, one pin every three M7 tracks.
  set pin_x [lsort -real $pin_x]
  set gaps 0
  for {set i 1} {$i < [llength $pin_x]} {incr i} {
    if {abs([lindex $pin_x $i] - [lindex $pin_x [expr {$i - 1}]] - $pin_pitch) > 1e-3} {
      incr gaps
    }
  }
  set east_gap [expr {[llength $pin_x] ? $die_east - [lindex $pin_x end] : $die_east}]
  result "pin group" "$gaps uneven steps" \
    [expr {$gaps == 0 && $east_gap <= $pin_clearance + $pin_pitch}] \
    [format "pitch %.3f um, %.2f um from the east corner" $pin_pitch $east_gap]
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# A RAM's pins are on the west edge of its master, so R0 faces west and MY
# faces east; both keep the read pins at the south end. In front of the pin
# edge there must be rows at least a column wide, halos aside.
proc facing_room {macro} {
  global macros core_margin die_west die_east
  set box [$macro getBBox]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {[$macro getOrient] eq "R0"} {
    set edge [um [$box xMin]]
    set room [expr {$edge - $die_west - $core_margin}]
    set direction -1
  } else {
    set edge [um [$box xMax]]
    set room [expr {$die_east - $core_margin - $edge}]
    set direction 1
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set obox [$other getBBox]
    if {[um [$obox yMax]] <= $y0 || [um [$obox yMin]] >= $y1} {
      continue
    }
    set gap [expr {$direction > 0 ? [um [$obox xMin]] - $edge : $edge - [um [$obox xMax]]}]
    if {$gap >= -1e-6 && $gap < $room} {
      set room $gap
    }
  }
  return $room
}

set turned 0
set blocked 0
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {[lsearch -exact $ram_masters $master] < 0} {
    continue
  }
  set orient [$macro getOrient]
  if {$orient ni {R0 MY}} {
    incr turned
    puts "         [$macro getName] is $orient"
    continue
  }
  set rows [expr {[facing_room $macro] - 2 * [lindex $ram_halo 0]}]
  if {$rows < $column_min - 1e-6} {
    incr blocked
    puts [format "         %s faces %.2f um of rows" [$macro getName] $rows]
  }
}
result "RAM orientation" "$turned turned" [expr {$turned == 0}] "R0 or MY, read pins south"
result "RAM pin edges" "$blocked blocked" [expr {$blocked == 0}] "at least $column_min um of rows in front"

if {$level eq "bev_bank"} {
  set south_of_rams 1
  set core_north [expr {$die_north - $core_margin}]
  foreach macro $macros {
    if {[um [[$macro getBBox] yMax]] < $core_north - 0.3} {
      set south_of_rams 0
    }
  }
  result "datapath strip" [expr {$south_of_rams ? "south" : "split"}] $south_of_rams \
    "RAMs on the north edge, the datapath below them"
}

if {$level eq "bev_gather"} {
  set stack {}
  set bad_orient 0
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr bad_orient
      puts "         no instance $name"
      continue
    }
    set want [expr {$name eq "u_bank3" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
      incr bad_orient
      puts "         $name is [$inst getOrient], wanted $want"
    }
    dict set stack $name [$inst getBBox]
  }
  result "bank orientation" "$bad_orient wrong" [expr {$bad_orient == 0}] "u_bank3 MY, others R0"

  if {[dict size $stack] == 4} {
    lassign [notch_box] nx ny
    set order_ok [expr {[[dict get $stack u_bank0] yMin] > [[dict get $stack u_bank1] yMin] &&
                        [[dict get $stack u_bank1] yMin] > [[dict get $stack u_bank2] yMin] &&
                        [um [[dict get $stack u_bank0] xMax]] <= $nx &&
                        [um [[dict get $stack u_bank3] xMin]] >= $nx - $core_margin &&
                        [um [[dict get $stack u_bank3] yMax]] <= $ny}]
    result "bank stack" [expr {$order_ok ? "in order" : "out of order"}] $order_ok \
      "u_bank0 to u_bank2 north to south in the west arm, u_bank3 south-east"

    set widest 0.0
    foreach {upper lower} {u_bank0 u_bank1 u_bank1 u_bank2} {
      set gap [um [expr {[[dict get $stack $upper] yMin] - [[dict get $stack $lower] yMax]}]]
      puts [format "         channel %s to %s: %.2f um" $lower $upper $gap]
      set widest [expr {max($widest, $gap)}]
    }
    result "channels" [format "%.2f um" $widest] [expr {$widest <= $channel_max}] "at most $channel_max um"

    # Every bank pin must sit on a track of its own layer, or the router
    # finds no access to it, and the stacked banks' pins must not share one
    # column, so that the wires to the upper banks pass between them.
    set phases {}
    set off_track 0
    foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
          set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        }
        set track_grid [$block findTrackGrid $layer]
        set track_origin [lindex [$track_grid getGridX] 0]
        set track_pitch [expr {[lindex [$track_grid getGridX] 1] - $track_origin}]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($x - $track_origin) % $track_pitch != 0} {
          incr off_track
        }
      }
      set box [[lindex [$inst getITerms] 0] getBBox]
      dict set phases $name [expr {(([$box xMin] + [$box xMax]) / 2) % round(0.192 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    }
    set distinct [llength [lsort -unique [list [dict get $phases u_bank0] \
      [dict get $phases u_bank1] [dict get $phases u_bank2]]]]
    result "bank pin tracks" "$off_track off track" [expr {$off_track == 0 && $distinct >= 2}] \
      "on their layer's tracks, stacked banks in $distinct pin columns"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [single_input $inst]
    }
    if {$pin eq "NULL"} {
      return ""
    }
    set net [$pin getNet]
  }
  return ""
}

# The next element of a chain: a scan input or the scan output port,
# reached through buffers and inverters only.
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found $bterm
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[$inst findITerm CLK] eq "NULL" && [single_input $inst] ne "NULL"
                  && [[$inst getMaster] getType] ne "BLOCK"} {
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
  return $found
}

# A synchronizer's first stage takes its D from a flop of another clock or
# from an asynchronous input, and its output feeds one flop's D and no
# logic; its own scan path aside.
proc is_first_stage {flop} {
  global asynchronous_inputs
  set net [[$flop findITerm D] getNet]
  set crossing 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match *dbBTerm* $driver]} {
      set crossing [expr {[$driver getName] in $asynchronous_inputs}]
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set crossing [expr {[clock_of $inst] ne [clock_of $flop]}]
      break
    }
    set pin [single_input $inst]
    if {$pin eq "NULL"} {
      break
    }
    set net [$pin getNet]
  }
  if {!$crossing} {
    return 0
  }
  return [expr {[functional_loads [[$flop findITerm QN] getNet]] eq "flop"}]
}

# What a net feeds through buffers and inverters, scan inputs and scan
# outputs aside: "flop" for the D of one flop alone, else "logic".
proc functional_loads {net} {
  set flops 0
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
          return logic
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$inst findITerm CLK] ne "NULL"} {
          if {$pin eq "D"} {
            incr flops
          } elseif {$pin ne "SI"} {
            return logic
          }
        } elseif {[single_input $inst] ne "NULL"} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          return logic
        }
      }
    }
    set nets $next
  }
  return [expr {$flops == 1 ? "flop" : "logic"}]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
    incr scan_flops
  }
}

set traced 0
set chain_faults 0
set longest 0
set chain_count 0
foreach {want_clock ports} $scan_chains {
  foreach port $ports {
    incr chain_count
    set bterm [$block findBTerm "scan_in\[$port\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      incr chain_faults
      puts "         scan_in\[$port\] drives nothing"
      continue
    }
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set last ""
    while {1} {
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        incr chain_faults
        set names {}
        foreach element $next {
          lappend names [$element getName]
        }
        puts "         chain $port branches or stops after $length flops: $names"
        break
      }
      set element [lindex $next 0]
      if {[string match *dbBTerm* $element]} {
        if {[$element getName] ne "scan_out\[$port\]"} {
          incr chain_faults
          puts "         chain $port ends on [$element getName]"
        }
        break
      }
      incr length
      lappend clocks [clock_of $element]
      set last $element
      set net [[$element findITerm QN] getNet]
      if {$net eq "NULL" || $length > 2 * $chain_limit} {
        incr chain_faults
        puts "         chain $port stops at [$element getName]"
        break
      }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] > 1} {
      incr chain_faults
      puts "         chain $port mixes clocks: $clocks"
    } elseif {$length > 0 && $clocks ne $want_clock} {
      incr chain_faults
      puts "         chain $port is on $clocks, wanted $want_clock"
    }
    if {$last ne "" && [is_first_stage $last]} {
      incr chain_faults
      puts "         chain $port ends on the first stage [$last getName]"
    }
    set longest [expr {max($longest, $length)}]
    incr traced $length
    puts [format "         chain %2d: %4d flops on %s" $port $length [join $clocks]]
  }
}
result "scan chains" "$chain_count chains" [expr {$chain_faults == 0}] \
  "one clock each, as assigned, none ending on a first stage"
result "chain length" "$longest flops" [expr {$longest <= $chain_limit && $longest > 0}] \
  "at most $chain_limit"
result "chain cover" "$traced of $scan_flops" [expr {$traced == $scan_flops}] "scan flops on a chain"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set low  [layer_number [lindex $signal_layers 0]]
set high [layer_number [lindex $signal_layers 1]]
set layers_ok [expr {$low >= [layer_number [lindex $allowed_layers 0]] &&
                     $high == [layer_number [lindex $allowed_layers 1]]}]
# A placed layout has no wires. A routed one is read segment by segment.
set stray 0
set decoder [odb::dbWireDecoder]
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $segments && [[$decoder getLayer] getRoutingLevel] > $high} {
      incr stray
      break
    }
  }
}
result "routing layers" [join $signal_layers -] [expr {$layers_ok && $stray == 0}] \
  "allowed [join $allowed_layers -], $stray nets above"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result "supply pins" [join $supply_layers ,] [expr {$supply_layers eq [list $supply_pin_layer]}] \
  "on $supply_pin_layer"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures misses, $listed listed"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $listed listed misses"
