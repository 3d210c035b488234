# ============================================================================
# scan_shift.tcl: placed netlist and traced scan chains
# ============================================================================

set platform   $::env(PLATFORM_DIR)
set out_dir    $::env(SCAN_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(SCAN_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

set block [ord::get_db_block]
write_verilog $out_dir/netlist.v

# ----------------------------------------------------------------------------
# Macro shells
# ----------------------------------------------------------------------------

# Ports alone, for a macro that has no simulation model. No chain passes
# through a RAM, so its outputs may float during a shift.
set shells [open $out_dir/macro_shells.v w]
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $seen} {
    continue
  }
  lappend seen [$master getName]
  array unset widths
  array unset directions
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    if {![info exists widths($name)] || $bit + 1 > $widths($name)} {
      set widths($name) [expr {$bit + 1}]
    }
    set directions($name) [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  }
  set ports {}
  foreach name [lsort [array names widths]] {
    set range [expr {$widths($name) > 0 ? "\[[expr {$widths($name) - 1}]:0\] " : ""}]
    lappend ports "  $directions($name) ${range}$name"
  }
  puts $shells "module [$master getName] (\n[join $ports ",\n"]\n);\nendmodule\n"
}
close $shells

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The chain loads of a net, reached through buffers and inverters: scan
# flops by their SI pin, partitions by a scan_in pin and scan output ports.
# Each load comes with the inverters passed on its way.
proc chain_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  set visited {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverters
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net getName] in $visited} {
      continue
    }
    lappend visited [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        lappend loads [list port $bit $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend loads [list flop $inst $inverters]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        lappend loads [list partition [list $inst $bit] $inverters]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [output_net $inst] $inverters]
      } elseif {[string match INV* $master]} {
        lappend pending [list [output_net $inst] [expr {$inverters + 1}]]
      }
    }
  }
  return $loads
}

set table [open $out_dir/chains.txt w]
puts $table [format "%-6s %-6s %-6s %-10s %-28s %s" chain end flops inverters partitions status]
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend chain_ports $bit
  }
}
foreach port [lsort -integer $chain_ports] {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set flops 0
  set inverters 0
  set partitions {}
  set end -
  set status ok
  set visited [dict create]
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set status "[llength $loads] chain loads on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      break
    }
    lassign [lindex $loads 0] kind load passed
    incr inverters $passed
    if {$kind eq "port"} {
      set end $load
      break
    }
    if {$kind eq "partition"} {
      lassign $load inst bit
      lappend partitions "[$inst getName]:$bit"
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      continue
    }
    if {[dict exists $visited [$load getName]]} {
      set status "loop at [$load getName]"
      break
    }
    dict set visited [$load getName] 1
    incr flops
    set net [[$load findITerm QN] getNet]
  }
  set partition_list [expr {[llength $partitions] > 0 ? [join $partitions ,] : "-"}]
  puts $table [format "%-6s %-6s %-6s %-10s %-28s %s" $port $end $flops $inverters $partition_list $status]
}
close $table
puts "Chains traced: [llength $chain_ports]"
