# ============================================================================
# common.tcl: kit views, constraints and checkpoints of the layout flow
# ============================================================================

set flow_dir  [file normalize [file dirname [info script]]]
set level     $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set platform  $::env(PLATFORM_DIR)

file mkdir $build_dir $build_dir/reports

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------

switch $level {
  bev_bank   { source $flow_dir/bank/settings.tcl }
  bev_gather { source $flow_dir/top/settings.tcl }
  default    { error "unknown level $level" }
}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set vt_tags {R L SL}
set site_name asap7sc7p5t

proc read_views {} {
  global platform vt_tags ram_masters level
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $ram_masters {
    read_lef $platform/lef/$master.lef
  }
  if {$level eq "bev_gather"} {
    read_lef $::env(FLOW_BANK_LEF)
  }
}

# Corners
#
# The placement stages time the slow corner alone (SS, 0.63 V, 100 C). From
# the clock tree on, a session loads the slow and fast corners, so that
# setup is repaired at one and hold at the other. A timing view is written
# in a session of one corner, since with several loaded every view takes
# the slow corner's clock-to-output.
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
} else {
  set corners slow
}
set corner_codes {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

proc bank_view {corner} {
  global corners
  if {[llength $corners] == 1 && $corner eq "slow" && ![info exists ::env(FLOW_BANK_VIEWS)]} {
    return $::env(FLOW_BANK_LIB)
  }
  return $::env(FLOW_BANK_VIEWS)/bev_bank_$corner.lib
}

foreach corner $corners {
  set code [dict get $corner_codes $corner]
  set scope {}
  if {[llength $corners] > 1} {
    set scope [list -corner $corner]
  }
  foreach tag $vt_tags {
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_AO_${tag}VT_${code}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}VT_${code}_nldm_220122.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_OA_${tag}VT_${code}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}VT_${code}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
  }
  foreach master $ram_masters {
    read_liberty {*}$scope $platform/lib/NLDM/$master.lib
  }
  if {$level eq "bev_gather"} {
    read_liberty {*}$scope [bank_view $corner]
  }
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# The core is the die less the core margin; at the top the upper-right
# quarter of the die is the notch and is left out.
proc core_area_um2 {} {
  global level core_margin
  set die [[ord::get_db_block] getDieArea]
  set width  [um [$die dx]]
  set height [um [$die dy]]
  set area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
  if {$level eq "bev_gather"} {
    set area [expr {$area - $width * $height / 4}]
  }
  return $area
}

proc floorplan_figure {name} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL"} {
    error "the floorplan holds no figure $name"
  }
  return [$property getValue]
}

# Every stage repairs and reports in the functional mode, in which the
# constraints hold scan_en and test_mode at 0. Its hold checks take in the
# scan inputs, so the hold repair after global route covers the scan hops.
# The scan enable's tree and shift mode are timed only at sign-off. A
# constraint that matches nothing or does nothing stops every stage.
proc read_timing {} {
  global platform
  set ::SIGNOFF_MODE func
  tee -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
  set faults [regexp -all -line {not found|does nothing} $sdc_log]
  if {$faults > 0} {
    error "$faults constraints of $::env(FLOW_SDC) match nothing"
  }
  source $platform/setRC.tcl
  set_dont_use $::dont_use_cells

  # The placed report is read with the specification's 5% OCV. Constraints
  # that set no derate of their own get it here.
  set file [open $::env(FLOW_SDC)]
  set text [read $file]
  close $file
  if {![regexp {set_timing_derate} $text]} {
    puts "Constraints set no derate: 5% early and late applied"
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
  }
}

proc read_netlist {} {
  global level
  read_views
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
  read_timing
}

# A hook holds settings of one tool at a named point of a stage. The folder
# comes from the make include of the tools, and a point without a file
# sources nothing.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
    return
  }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# Options of hold repair that a hook may add
set hold_options {}
run_hook hold_options

proc open_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_timing
}

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 5} {
          puts "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} ||
        [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] is not fixed inside the core"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
}

# Scan inputs stay open until the chains are stitched, so a stage before
# that may leave them out.
proc check_endpoints {{open_scan_inputs 0}} {
  tee -variable report {check_setup -verbose -unconstrained_endpoints}
  set endpoints 0
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      continue
    }
    if {$open_scan_inputs && [string match */SI $pin]} {
      continue
    }
    # A crossing or an asynchronous input is bounded by a maximum delay
    # alone, with no hold check, and counts as constrained.
    tee -variable paths -quiet [list report_checks -to [get_pins $pin] -format end]
    if {![string match "*No paths found*" $paths]} {
      continue
    }
    incr endpoints
    if {$endpoints <= 5} {
      puts "unconstrained endpoint $pin"
    }
  }
  if {$endpoints > 0} {
    error "$endpoints endpoints are unconstrained"
  }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}
