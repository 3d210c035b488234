# ============================================================================
# cell_mix.tcl: cell counts by threshold and the SLVT share
# ============================================================================

# tclsh scripts/cell_mix.tcl NETLIST [SLVT_LIMIT_PERCENT]
#
# Counts the instances of a gate netlist. Fill, decap and tap cells are not
# cells here, and macros and hardened blocks are counted apart. The run
# fails where SLVT cells exceed the limit (the specification's 35%).

if {[llength $argv] < 1} {
  puts stderr "usage: tclsh scripts/cell_mix.tcl NETLIST \[SLVT_LIMIT_PERCENT\]"
  exit 2
}
set netlist [lindex $argv 0]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 35.0}]

set channel [open $netlist r]
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
set counts [dict create LVT 0 SLVT 0 RVT 0 flops 0 gates 0 physical 0]
set macros [dict create]

foreach {statement master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\s*\([^;]*\)\s*)?\\?\S+\s*\(} $text] {
  if {$master in $keywords} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr macros $master
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    dict incr counts physical
    continue
  }
  dict incr counts [dict get {R RVT L LVT SL SLVT} $flavour]
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts flops
  }
  if {[regexp {^ICG} $master]} {
    dict incr counts gates
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
if {$cells == 0} {
  puts stderr "cell_mix.tcl: no standard cells in $netlist"
  exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]

puts [format "%-24s %8s" netlist [file tail $netlist]]
puts [format "%-24s %8d" cells $cells]
foreach flavour {LVT SLVT RVT} {
  puts [format "%-24s %8d" "  $flavour" [dict get $counts $flavour]]
}
puts [format "%-24s %8d" flops [dict get $counts flops]]
puts [format "%-24s %8d" "clock gates" [dict get $counts gates]]
puts [format "%-24s %8d" "fill, decap and taps" [dict get $counts physical]]
dict for {master number} $macros {
  puts [format "%-24s %8d" $master $number]
}
puts [format "%-24s %7.1f%%" "SLVT share" $share]

if {$share > $limit} {
  puts "FAIL: SLVT share [format %.1f $share]% is over the limit of $limit%"
  exit 1
}
puts "PASS: SLVT share [format %.1f $share]% is within $limit%"
