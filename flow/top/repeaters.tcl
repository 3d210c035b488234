# ============================================================================
# repeaters.tcl: repeaters of u_bank0's nets in the repeater channel
# ============================================================================

# u_bank0's pins lie about 265 um of M7 above the west strip. Driven from
# the strip, or driving it, across that length, its nets broke the slew
# limit by up to 420 ps (Top route 01). Each of its signal nets gets one
# repeater half way, in the band of rows of the channel between u_bank2 and
# u_bank1, under the pin that it serves; u_bank1's outputs get one at their
# pins. The clock pin of u_bank0 gets its repeater once the tree stands.
# Repeaters are fixed, and repair leaves them as they are.

proc band_rows {} {
  set block [ord::get_db_block]
  set low  [[$block findInst u_bank2] getBBox]
  set near [[$block findInst u_bank1] getBBox]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$low yMax] && [$box yMax] <= [$near yMin] && [$box xMin] < [$low xMax]} {
      lappend rows $row
    }
  }
  if {[llength $rows] == 0} {
    error "the repeater channel has no rows"
  }
  return $rows
}

# The band as a dictionary of rows, each with its origin, site step and a
# list of its sites, 1 where a cell stands.
proc band_sites {} {
  set rows [band_rows]
  set band [dict create]
  set ylow  ""
  set yhigh ""
  foreach row $rows {
    set box [$row getBBox]
    dict set band $row [list [lindex [$row getOrigin] 0] [$row getSpacing] \
                          [lrepeat [$row getSiteCount] 0]]
    set ylow  [expr {$ylow eq "" ? [$box yMin] : min($ylow, [$box yMin])}]
    set yhigh [expr {$yhigh eq "" ? [$box yMax] : max($yhigh, [$box yMax])}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $ylow || [$box yMin] >= $yhigh} {
      continue
    }
    dict for {row entry} $band {
      set rbox [$row getBBox]
      if {[$box yMax] <= [$rbox yMin] || [$box yMin] >= [$rbox yMax]} {
        continue
      }
      lassign $entry origin step taken
      set first [expr {max(0, int(floor(double([$box xMin] - $origin) / $step)))}]
      set last  [expr {min([llength $taken], int(ceil(double([$box xMax] - $origin) / $step))) - 1}]
      for {set site $first} {$site <= $last} {incr site} {
        lset taken $site 1
      }
      dict set band $row [list $origin $step $taken]
    }
  }
  return $band
}

# The free place for a cell of the given width nearest to x, in any row of
# the band; the band's variable is updated. Returns the row and the x.
proc take_place {bandvar x width} {
  upvar $bandvar band
  set best ""
  set best_distance 0
  dict for {row entry} $band {
    lassign $entry origin step taken
    set sites [expr {int(ceil(double($width) / $step))}]
    set count [llength $taken]
    set wanted [expr {int(round(double($x - $width / 2 - $origin) / $step))}]
    for {set offset 0} {$offset < $count} {incr offset} {
      if {$best ne "" && $offset * $step >= $best_distance} {
        break
      }
      set found ""
      foreach site [list [expr {$wanted - $offset}] [expr {$wanted + $offset}]] {
        if {$site < 0 || $site + $sites > $count} {
          continue
        }
        if {[lsearch -exact [lrange $taken $site [expr {$site + $sites - 1}]] 1] < 0} {
          set found $site
          break
        }
      }
      if {$found ne ""} {
        set best [list $row $found $sites]
        set best_distance [expr {$offset * $step}]
        break
      }
    }
  }
  if {$best eq ""} {
    error "the repeater channel is full"
  }
  lassign $best row site sites
  lassign [dict get $band $row] origin step taken
  for {set i $site} {$i < $site + $sites} {incr i} {
    lset taken $i 1
  }
  dict set band $row [list $origin $step $taken]
  return [list $row [expr {$origin + $site * $step}]]
}

# One repeater on a net, driving the given pins (all the net's loads if
# none are given), fixed at the nearest free place below x.
proc insert_repeater {bandvar net_name pins cell name x} {
  upvar $bandvar band
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  lassign [take_place band $x [$master getWidth]] row place_x
  set place_y [[$row getBBox] yMin]
  set location [list [um $place_x] [um $place_y]]
  # The names get a number appended. With no load pins the repeater is put
  # next to the driver, and the net keeps its loads.
  if {[llength $pins] > 0} {
    set made [insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell \
                -buffer_name $name -net_name ${name}_net -location $location]
  } else {
    set made [insert_buffer -net [get_nets $net_name] -buffer_cell $cell \
                -buffer_name $name -net_name ${name}_net -location $location]
  }
  set inst [[ord::get_db_block] findInst [get_full_name $made]]
  if {$inst eq "NULL"} {
    error "no repeater $name was made on $net_name"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus FIRM
  return $inst
}

# A buffer at the strip end of a long segment, under the pin that it
# serves, legalized with the rest of the strip. With pins given it drives
# them; without, it is put after the net's driver and takes its loads.
proc insert_strip_end {net pins cell name x} {
  global bank_halo
  set low [[[ord::get_db_block] findInst u_bank2] getBBox]
  set location [list [um $x] [expr {[um [$low yMin]] - [lindex $bank_halo 1] - 1.0}]]
  if {[llength $pins] > 0} {
    set made [insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell \
                -buffer_name $name -net_name ${name}_net -location $location]
  } else {
    set made [insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
                -buffer_name $name -net_name ${name}_net -location $location]
  }
  set inst [[ord::get_db_block] findInst [get_full_name $made]]
  if {$inst eq "NULL"} {
    error "no strip-end buffer $name was made on [$net getName]"
  }
  return $inst
}

# Cells and nets are kept from repair once every repeater stands, since a
# buffer can't be put in front of a kept cell.
set ::kept_cells {}
set ::kept_nets {}
proc keep_net {inst pin} {
  lappend ::kept_nets [[$inst findITerm $pin] getNet]
}
proc keep_all {} {
  foreach inst $::kept_cells {
    $inst setDoNotTouch 1
  }
  foreach net $::kept_nets {
    $net setDoNotTouch 1
  }
  puts "Kept from repair: [llength $::kept_cells] cells, [llength $::kept_nets] nets"
}

# The signal pins of a bank with a net, from west to east.
proc bank_pins {bank} {
  set pins {}
  foreach iterm [$bank getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $iterm]
  }
  return [lsort -integer -index 0 $pins]
}

# The long segments are the wires that cross a bank. Each runs straight up
# from a buffer at the strip end, under its pin, to a buffer in the band or
# to the pin, and repair neither buffers nor resizes them: a buffer that it
# put half way over a bank was legalized tens of microns aside, and a
# driver left where the logic lies (by u_bank3's pins) took the wire round
# u_bank2's corner. What lies between the strip end and the logic stays
# open to repair. Per pin:
#   u_bank0 output:  bank, repeater in the band, strip end, loads
#   u_bank0 input:   driver, strip end, repeater in the band, the pin (and
#                    u_bank1's where the net reaches it)
#   u_bank1 output:  bank, repeater in the band at the pin, strip end, loads
#   u_bank1 input:   driver, strip end, the pin
proc place_repeaters {} {
  global repeater_cell
  set block [ord::get_db_block]
  set far  [$block findInst u_bank0]
  set near [$block findInst u_bank1]
  set band [band_sites]
  set made 0
  set ends 0
  set skipped 0

  foreach bank [list $far $near] {
    set bank_name [$bank getName]
    foreach entry [bank_pins $bank] {
      lassign $entry x iterm
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      set name ${bank_name}_$made
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          incr skipped
          continue
        }
        set repeater [insert_repeater band [$net getName] {} $repeater_cell repeater_$name $x]
        set end [insert_strip_end [[$repeater findITerm Y] getNet] {} $repeater_cell strip_$name $x]
        keep_net $repeater A
        keep_net $repeater Y
        lappend ::kept_cells $repeater $end
        incr made
        incr ends
        continue
      }
      if {$driver eq "NULL" && [llength [$net getBTerms]] == 0} {
        incr skipped
        continue
      }
      if {$driver ne "NULL"} {
        set driver_name [[$driver getInst] getName]
        if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
          incr skipped
          continue
        }
        # u_bank1's pin already served by a repeater of u_bank0's net
        if {[string match repeater_* $driver_name]} {
          continue
        }
      }
      if {$bank eq $far} {
        set loads [list u_bank0/$pin]
        set other [$near findITerm $pin]
        if {$other ne "NULL" && [$other getNet] eq $net} {
          lappend loads u_bank1/$pin
        }
        set end [insert_strip_end $net $loads $repeater_cell strip_$name $x]
        set repeater [insert_repeater band [[[$end findITerm Y] getNet] getName] $loads \
                        $repeater_cell repeater_$name $x]
        keep_net $end Y
        keep_net $repeater Y
        lappend ::kept_cells $end $repeater
        incr made
      } else {
        set end [insert_strip_end $net [list u_bank1/$pin] $repeater_cell strip_$name $x]
        keep_net $end Y
        lappend ::kept_cells $end
      }
      incr ends
    }
  }
  puts "Repeaters in the band: $made, buffers at the strip end: $ends, pins left as they were: $skipped"
  keep_all

  # The band's blockage kept the global placer out. From here on a fence
  # that holds the repeaters and the band's taps alone keeps every other
  # cell out.
  fence_band
}

proc fence_band {} {
  set block [ord::get_db_block]
  set rows [band_rows]
  set box [[lindex $rows 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set removed 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] <= $y0 && [$box yMax] > $y0 && [$box xMin] <= $x0} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  if {$removed != 1} {
    error "expected one blockage over the repeater channel, found $removed"
  }
  set region [odb::dbRegion_create $block repeater_band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region repeater_band]
  set members 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" ||
        [$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMin] < $x0 || [$box xMax] > $x1} {
      continue
    }
    # A cell that global placement left at the band's edge is legalized
    # out of it.
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      continue
    }
    $group addInst $inst
    incr members
  }
  puts "Repeater band fence: $members fixed cells"
}

# The clock pin's repeater, on u_bank0's clock net ahead of the tree. Its
# output net is kept, or the tree builder buffers it again from the strip.
proc place_clock_repeater {} {
  global clock_repeater_cell
  set band [band_sites]
  set iterm [[[ord::get_db_block] findInst u_bank0] findITerm core_clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "u_bank0/core_clk has no net"
  }
  lassign [$iterm getAvgXY] found x y
  set inst [insert_repeater band [$net getName] [list u_bank0/core_clk] $clock_repeater_cell \
              clock_repeater_u_bank0 $x]
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setSigType CLOCK
  [[$inst findITerm Y] getNet] setDoNotTouch 1
  set group [[ord::get_db_block] findGroup repeater_band]
  if {$group eq "NULL"} {
    error "no fence over the repeater channel"
  }
  $group addInst $inst
  puts "Clock repeater for u_bank0 at [format {%.2f %.2f} [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]]"
}

# Kept segments that the detailed route took round a detour, 25% or more
# longer than the span of their pins. Where the tracks at a segment's ends
# are taken, the router leads it round, once 300 um for a span of 140 um
# with 360 ps of slew (Top route 04). Taken up and routed again once the
# rest stands, most run straight.
proc reroute_detours {} {
  global signal_layers build_dir
  set detoured {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set repeated 0
    foreach iterm [$net getITerms] {
      if {[string match {repeater_u_bank*} [[$iterm getInst] getName]] ||
          [string match {strip_u_bank*} [[$iterm getInst] getName]]} {
        set repeated 1
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {!$repeated || [llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[[$net getWire] getLength] > 1.25 * $span} {
      lappend detoured $net
    }
  }
  puts "Kept segments routed round a detour: [llength $detoured]"
  if {[llength $detoured] == 0} {
    return
  }

  global_route -start_incremental
  foreach net $detoured {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/reroute_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
}

# The fence is taken off once the last legalization is done.
proc unfence_band {} {
  set block [ord::get_db_block]
  set group [$block findGroup repeater_band]
  set region [$block findRegion repeater_band]
  if {$group eq "NULL" || $region eq "NULL"} {
    error "no fence over the repeater channel"
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "Repeater band fence taken off"
}
