# ============================================================================
# scan_swap.tcl: plain flops replaced by their scan versions
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 5_taps

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan flop has D, SI, SE, CLK and QN against the plain flop's D, CLK
# and QN, so the instance is made again under its own name. SI stays open
# until the chains are stitched after global placement, and the flop stays
# in its placement region. Flops with an asynchronous set or reset have no
# scan version and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}
global_connect
check_supplies

set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASR* $master]} {
    incr left
  }
}
puts "Scan swap: $swapped flops, $left plain flops left"
if {$left > 0} {
  error "$left flops have no scan version"
}

save_stage 6_scan_swap
