# ============================================================================
# clock_tree.tcl: clock trees, then setup repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 9_detail_place

set_routing_layers -signal [join $signal_layers -]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# At the top, the clock wires to the stacked banks cross them on wide M7.
# Priced by the default estimate they came out 40 ps slower a crossing than
# extracted (Top route 07), which clocked u_bank0 early once routed, so the
# tree is built on estimates from the extraction rules.
if {$level eq "bev_gather"} {
  run_hook clock_estimates
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# RAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts RAMs on a tree of their own and clocks them well
# ahead of the registers around them. Their clock pins are taken off before
# the tree is built and hung on the nearest register leaf after it.
set ram_clock_pins {}
foreach master [expr {$hang_ram_clocks ? $ram_masters : {}}] {
  foreach inst [instances_of $master] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" ||
          [[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend ram_clock_pins $iterm
        $iterm disconnect
      }
    }
  }
}
puts "RAM clock pins held off the tree: [llength $ram_clock_pins]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The far bank's clock repeater stands in the repeater channel before the
# tree is built, so that u_bank0's branch is balanced on its own buffering.
# Placed after the tree, it shortened a branch balanced on an unbuffered
# wire and clocked u_bank0 150 ps early (Top route 07).
set level_repeaters [file join $flow_dir [expr {$level eq "bev_gather" ? "top" : "bank"}] repeaters.tcl]
if {[file exists $level_repeaters]} {
  source $level_repeaters
  place_clock_repeater
}

# A dont_touch sink stops the tree builder, so the spare flops are free
# while it runs and kept from repair again after it.
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

# The top's tree is built of BUFx12f alone. Where the tree builder gave the
# branches behind the clock gates a level of buffers under each gate, it
# made their leaves quick and built them of the smaller cells, a BUFx6f
# with 13 registers on average, which took 861 buffers where 581 had done
# (Clock tree 01).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {$level eq "bev_gather"} {
  set clock_buffers {BUFx12f_ASAP7_75t_L}
}
run_hook clock_tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_slew $clock_slew -max_skew $clock_skew
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# Each RAM clock pin joins the leaf net whose driver lies nearest to it.
proc leaf_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* $master]} {
        lappend nets [list $net [$driver getInst]]
        break
      }
    }
  }
  return $nets
}

set leaves [leaf_nets]
if {[llength $ram_clock_pins] > 0 && [llength $leaves] == 0} {
  error "no register leaf net for the RAM clock pins"
}
foreach iterm $ram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [um $best_distance]] um from its driver"
}

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement

# Hold waits for global routes. On placement estimates the fast corner's
# hold slack missed the routed one by up to 46 ps, and hold cells put in
# here stayed where routing showed no need for them.
run_hook repair_design
repair_design
run_hook repair_setup
repair_timing -setup
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
save_stage 10_cts
