# ============================================================================
# netlist_trace.tcl: drivers, clock sources and unit labels of cells
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and pins
# ----------------------------------------------------------------------------

proc net_driver {net} {
  global net_driver_memo
  set name [$net getName]
  if {[info exists net_driver_memo($name)]} {
    return $net_driver_memo($name)
  }
  set driver NULL
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
      break
    }
  }
  if {$driver eq "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
  }
  set net_driver_memo($name) $driver
  return $driver
}

# The memo is cleared wherever a stage rewires nets.
proc forget_drivers {} {
  global net_driver_memo
  array unset net_driver_memo
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Follows a clock net back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_source {net} {
  global clock_memo
  set start [$net getName]
  if {[info exists clock_memo($start)]} {
    return $clock_memo($start)
  }
  set source ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match *dbBTerm* $driver]} {
      set source [$driver getName]
      break
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } else {
      set inputs [input_pins $inst]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  set clock_memo($start) $source
  return $source
}

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

proc is_clocked {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Logic cells: every standard cell with a function, clock tree cells and
# spares aside. Taps, fill, decap and tie cells are physical or constant.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match DECAP* [$master getName]] || [is_spare $inst]} {
    return 0
  }
  foreach net [output_nets $inst] {
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {![string match clkbuf_* [$inst getName]] && ![string match clkload* [$inst getName]]}]
}

# ----------------------------------------------------------------------------
# Units and clocks
# ----------------------------------------------------------------------------

# A register belongs to the unit that the first matching pattern of the
# level's unit map names ("=" takes the pattern's first group), and to the
# clock that reaches its clock pin.
proc register_unit {name} {
  global spare_units
  set name [string map {\\ {}} $name]
  foreach {pattern unit} $spare_units {
    if {[regexp $pattern $name match first]} {
      return [expr {$unit eq "=" ? $first : $unit}]
    }
  }
  return other
}

# Each logic cell takes the unit of the first register or clock gate whose
# inputs it reaches backwards, and the clocks of all of them. A cell that
# feeds no register (a path to an output or a RAM) takes them from the
# registers that drive it. Sets the arrays cell_unit and cell_clocks.
proc label_cells {} {
  global cell_unit cell_clocks
  array unset cell_unit
  array unset cell_clocks
  set block [ord::get_db_block]

  set seeds {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![is_clocked $inst] || [is_spare $inst]} {
      continue
    }
    set name [$inst getName]
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    set unit [register_unit $name]
    set cell_unit($name) $unit
    set cell_clocks($name) [list $clock]
    lappend seeds [list $inst $unit $clock]
  }

  # Backwards from register and clock gate inputs
  foreach seed $seeds {
    lassign $seed register unit clock
    set queue {}
    foreach iterm [input_pins $register] {
      if {[[$iterm getMTerm] getName] in {CLK SI SE} || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend queue [$iterm getNet]
    }
    for {set next 0} {$next < [llength $queue]} {incr next} {
      set net [lindex $queue $next]
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [is_clocked $inst] || ![is_logic $inst]} {
        continue
      }
      set name [$inst getName]
      if {[info exists cell_unit($name)]} {
        if {$clock in $cell_clocks($name)} {
          continue
        }
        lappend cell_clocks($name) $clock
      } else {
        set cell_unit($name) $unit
        set cell_clocks($name) [list $clock]
      }
      foreach iterm [input_pins $inst] {
        if {[$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }

  # Forwards from register outputs, for cells left over
  foreach seed $seeds {
    lassign $seed register unit clock
    set queue [output_nets $register]
    for {set next 0} {$next < [llength $queue]} {incr next} {
      set net [lindex $queue $next]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[info exists cell_unit($name)] || [[$inst getMaster] isBlock] ||
            [is_clocked $inst] || ![is_logic $inst]} {
          continue
        }
        set cell_unit($name) $unit
        set cell_clocks($name) [list $clock]
        lappend queue {*}[output_nets $inst]
      }
    }
  }
}

# The unit and clocks of one cell; cells that no register reaches are
# "other" and have no clock.
proc unit_of {name} {
  global cell_unit
  if {[info exists cell_unit($name)]} {
    return $cell_unit($name)
  }
  return other
}

proc clocks_of {name} {
  global cell_clocks
  if {[info exists cell_clocks($name)]} {
    return $cell_clocks($name)
  }
  return {}
}
