# ============================================================================
# hierarchy_clock.tcl: clock arrival and bank budgets in four placements
# ============================================================================

set corner  $::env(HIER_CORNER)
set out_dir $::env(HIER_OUT)
file mkdir $out_dir

set banks  {u_bank0 u_bank1 u_bank2 u_bank3}
set checks {slow setup fast hold}

proc stop {message} {
  puts "hierarchy clock: $message"
  exit 1
}

proc ps {value} {
  if {$value eq ""} { return "none" }
  format %.1f $value
}

proc read_data {file} {
  if {![file exists $file]} { stop "$file is missing" }
  set channel [open $file]
  set data [read $channel]
  close $channel
  return $data
}

# ----------------------------------------------------------------------------
# Combined table of both corners
# ----------------------------------------------------------------------------

if {$corner eq "combined"} {
  set slow [read_data $out_dir/hierarchy_slow.data]
  set fast [read_data $out_dir/hierarchy_fast.data]
  if {[dict get $slow budgets] ne [dict get $fast budgets]} {
    stop "the two corners read different bank budgets"
  }

  set table [open $out_dir/hierarchy.txt w]
  puts $table "Clock arrival of core_clk (ps), the mean of early and late, SS and FF"
  puts $table [format "%-10s %8s %8s %8s   %8s %8s %8s" level \
    "SS entry" "SS min" "SS max" "FF entry" "FF min" "FF max"]
  foreach level [dict keys [dict get $slow clock]] {
    set row [list $level]
    foreach data [list $slow $fast] {
      dict with data clock $level {
        lappend row [ps $entry] [ps $min] [ps $max]
      }
    }
    puts $table [format "%-10s %8s %8s %8s   %8s %8s %8s" {*}$row]
  }

  puts $table ""
  puts $table "Port register skew (ps), bank register less its partner at the top"
  puts $table [format "%-8s %-14s %8s %8s   %8s %8s" bank group "SS min" "SS max" "FF min" "FF max"]
  foreach bank $banks {
    foreach group [dict keys [dict get $slow skew $bank]] {
      set row [list $bank $group]
      foreach data [list $slow $fast] {
        dict with data skew $bank $group {
          lappend row [ps $min] [ps $max]
        }
      }
      puts $table [format "%-8s %-14s %8s %8s   %8s %8s" {*}$row]
    }
  }

  puts $table ""
  puts $table "Bank port budgets (ps) and worst flat slack (ps), setup at SS and hold at FF"
  set head [format "%-14s %-6s %5s %6s %6s" group dir ports -max -min]
  foreach bank $banks { append head [format " %8s" "SS $bank"] }
  foreach bank $banks { append head [format " %8s" "FF $bank"] }
  puts $table $head
  set negative 0
  dict for {group budget} [dict get $slow budgets] {
    set line [format "%-14s %-6s %5d %6s %6s" $group [dict get $budget direction] \
      [llength [dict get $budget ports]] [ps [dict get $budget max]] [ps [dict get $budget min]]]
    foreach data [list $slow $fast] {
      foreach bank $banks {
        set slack [dict get $data slack $group $bank]
        if {$slack eq "" || $slack < 0} { incr negative }
        append line [format " %8s" [ps $slack]]
      }
    }
    puts $table $line
  }

  # Clock window of the bank's port registers at FF and the -max margins at
  # SS, as the block specification gives them in section 6.6.
  set window {-20.0 30.0}
  set margins {input -242.0 output 300.0}
  set missed {}
  foreach bank $banks {
    dict for {group data} [dict get $fast skew $bank] {
      dict with data {
        if {$min < [lindex $window 0] || $max > [lindex $window 1]} {
          lappend missed [format "%s %s at FF %.1f..%.1f" $bank $group $min $max]
        }
      }
    }
    dict for {group data} [dict get $slow skew $bank] {
      if {![dict exists $slow budgets $group]} { stop "no budget for $group" }
      set direction [dict get $slow budgets $group direction]
      dict with data {
        if {($direction eq "input" && $min < [dict get $margins input]) ||
            ($direction eq "output" && $max > [dict get $margins output])} {
          lappend missed [format "%s %s at SS %.1f..%.1f" $bank $group $min $max]
        }
      }
    }
  }
  puts $table ""
  puts $table [format "Clock window at FF %.0f..%+.0f ps, SS margins %.0f ps (inputs) and %+.0f ps (ret_*): %s" \
    {*}$window [dict get $margins input] [dict get $margins output] \
    [expr {[llength $missed] ? "missed by [llength $missed] groups" : "met by every group"}]]
  foreach line $missed { puts $table "  missed: $line" }
  close $table
  puts "hierarchy combined: table in $out_dir/hierarchy.txt"
  if {$negative} { stop "$negative group slacks are negative or missing" }
  if {[llength $missed]} { stop "clock window missed: [join $missed {; }]" }
  exit 0
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

if {![dict exists $checks $corner]} { stop "corner $corner is neither slow nor fast" }
set check [dict get $checks $corner]
set platform $::env(PLATFORM_DIR)
set code [dict get {slow SS fast FF} $corner]
foreach tag {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${tag}VT_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}VT_${code}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${tag}VT_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}VT_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Bank port budgets
# ----------------------------------------------------------------------------

# The bank is linked alone first, so that its constraints are read by the
# timer itself and written back out one port a line.
set top_dir  $::env(HIER_TOP)
set bank_dir $::env(HIER_BANK)
set bank_sdc $::env(HIER_BANK_SDC)
read_verilog $bank_dir/final.v
link_design bev_bank

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $bank_sdc
set budget_file $out_dir/bank_budgets_$corner.sdc
write_sdc -no_timestamp $budget_file

set delays {}
foreach line [split [read_data $budget_file] \n] {
  if {![regexp {^set_(input|output)_delay } $line -> kind]} continue
  if {![regexp {^set_\w+ (-?[0-9.]+) (.*) \[get_ports \{([^{}]+)\}\]$} $line -> value options names]
      || [string first {-clock [get_clocks {core_clk}]} $options] < 0} {
    stop "unparsed line in $budget_file: $line"
  }
  set sides {}
  if {[regexp -- {-max\M} $options]} { lappend sides max }
  if {[regexp -- {-min\M} $options]} { lappend sides min }
  if {![llength $sides]} { set sides {max min} }
  foreach name $names {
    foreach side $sides { dict lappend delays $kind,$name,$side $value }
  }
}

# A group whose ports carry different budgets is split into one row a budget.
set groups {req_* input fill_* input core_rst_n input ret_* output}
set budgets {}
foreach {pattern direction} $groups {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    if {[get_property $port direction] eq $direction} { lappend names [get_full_name $port] }
  }
  if {![llength $names]} { stop "the bank has no $direction ports $pattern" }

  set split {}
  foreach side {max min} {
    set missing [lmap name $names {
      if {[dict exists $delays $direction,$name,$side]} continue
      set name
    }]
    if {[llength $missing]} {
      stop "$pattern has no -$side $direction delay on [llength $missing] of [llength $names] ports ([lindex $missing 0] first)"
    }
  }
  foreach name $names {
    set max [tcl::mathfunc::max {*}[dict get $delays $direction,$name,max]]
    set min [tcl::mathfunc::min {*}[dict get $delays $direction,$name,min]]
    dict lappend split [list $max $min] $name
  }
  dict for {budget members} $split {
    set row $pattern
    if {[dict size $split] > 1} { set row "$pattern [join $budget /]" }
    dict set budgets $row [dict create direction $direction max [lindex $budget 0] \
      min [lindex $budget 1] ports $members]
  }
}

# The signoff procedures remember every port that took an input delay with a
# reference pin, and refuse a second one. The bank's ports are gone after the
# top is linked, so the list is emptied rather than matched by chance.
if {[info exists ::clock_arrival::referenced]} {
  set ::clock_arrival::referenced {}
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $bank_dir/final.v
read_verilog $top_dir/final.v
link_design bev_gather

read_sdc constraints/bev_gather.sdc

read_spef $top_dir/final.spef
set found [lmap cell [get_cells -quiet u_bank*] { get_full_name $cell }]
foreach bank $banks {
  if {$bank ni $found} { stop "$bank is not in the top's netlist" }
  if {[get_property [get_cells $bank] ref_name] ne "bev_bank"} { stop "$bank is no bev_bank" }
  read_spef -path $bank $bank_dir/final.spef
}
if {[llength $found] != [llength $banks]} { stop "the top holds the banks $found" }

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Arrivals are the mean of the early and the late rising arrival, derates
# included, as the signoff procedures measure a register's latency.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
  }
  expr {($early + $late) / 2}
}

proc level_of {name} {
  if {[regexp {^(u_bank\d+)/} $name -> bank]} { return $bank }
  return top
}

# Memories are no sinks of the tree and are left out.
set register_time {}
set arrivals {}
set unclocked {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property [get_property $cell liberty_cell] is_memory]} continue
  set name [get_full_name $cell]
  set time [arrival $pin]
  if {$time eq ""} {
    dict lappend unclocked [level_of $name] $name
    continue
  }
  dict set register_time $name $time
  dict lappend arrivals [level_of $name] $time
}

set clock {}
foreach level [concat $banks top] {
  if {![dict exists $arrivals $level]} { stop "no register of $level has a core_clk arrival" }
  set times [dict get $arrivals $level]
  set entry ""
  if {$level ne "top"} {
    set loads {}
    set connected [[get_pins $level/core_clk] connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_leaf] && [$pin is_load] && [level_of [get_full_name $pin]] eq $level} {
        lappend loads [arrival $pin]
      }
    }
    $connected finish
    if {![llength $loads] || "" in $loads} { stop "no clock arrival at the core_clk pin of $level" }
    set entry [tcl::mathfunc::max {*}$loads]
  }
  set missing 0
  if {[dict exists $unclocked $level]} { set missing [llength [dict get $unclocked $level]] }
  dict set clock $level [dict create entry $entry min [tcl::mathfunc::min {*}$times] \
    max [tcl::mathfunc::max {*}$times] registers [llength $times] unclocked $missing]
}

# ----------------------------------------------------------------------------
# Port registers and flat slack
# ----------------------------------------------------------------------------

# Every endpoint through a group is timed once, at its worst path, which
# names the port register and its partner at the top. An arrival query or a
# new search frees these path ends, so register arrivals are taken from the
# table above and the report comes last.
set path_limit 100000
set paths_file $out_dir/paths_$corner.rpt
file delete $paths_file
set skew {}
set slack {}
dict for {group budget} $budgets {
  foreach bank $banks {
    set pins {}
    foreach name [dict get $budget ports] {
      set pin [get_pins -quiet $bank/$name]
      if {$pin eq ""} { stop "$bank has no pin $name" }
      lappend pins $pin
    }

    set ends [find_timing_paths -through $pins -path_delay [dict get {setup max hold min} $check] \
      -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] >= $path_limit} { stop "$bank $group has more than $path_limit endpoints" }
    if {![llength $ends]} { stop "no timed path through $bank $group" }
    dict set slack $group $bank [get_property [lindex $ends 0] slack]

    set differences {}
    set unpaired 0
    foreach end $ends {
      set start  [get_full_name [[get_property $end startpoint] instance]]
      set finish [get_full_name [[get_property $end endpoint] instance]]
      if {[dict get $budget direction] eq "input"} {
        lassign [list $finish $start] inside outside
      } else {
        lassign [list $start $finish] inside outside
      }
      if {[level_of $inside] ne $bank || [level_of $outside] ne "top"
          || ![dict exists $register_time $inside] || ![dict exists $register_time $outside]} {
        incr unpaired
        continue
      }
      lappend differences [expr {[dict get $register_time $inside] - [dict get $register_time $outside]}]
    }
    if {![llength $differences]} { stop "no port register of $bank $group has a partner at the top" }
    dict set skew $bank $group [dict create min [tcl::mathfunc::min {*}$differences] \
      max [tcl::mathfunc::max {*}$differences] pairs [llength $differences] unpaired $unpaired]

    report_checks -through $pins -path_delay [dict get {setup max hold min} $check] \
      -format full_clock_expanded -digits 1 >> $paths_file
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set table [open $out_dir/hierarchy_$corner.txt w]
puts $table "Clock arrival of core_clk at $code (ps), the mean of early and late"
puts $table [format "%-8s %8s %8s %8s %9s %9s" level entry min max registers unclocked]
dict for {level data} $clock {
  dict with data {
    puts $table [format "%-8s %8s %8s %8s %9d %9d" $level [ps $entry] [ps $min] [ps $max] $registers $unclocked]
  }
}

puts $table ""
puts $table "Port register skew at $code (ps), bank register less its partner at the top"
puts $table [format "%-8s %-14s %8s %8s %6s %8s" bank group min max pairs unpaired]
dict for {bank groups} $skew {
  dict for {group data} $groups {
    dict with data {
      puts $table [format "%-8s %-14s %8s %8s %6d %8d" $bank $group [ps $min] [ps $max] $pairs $unpaired]
    }
  }
}

puts $table ""
puts $table "Bank port budgets (ps) and worst flat $check slack at $code (ps)"
set head [format "%-14s %-6s %5s %6s %6s" group dir ports -max -min]
foreach bank $banks { append head [format " %8s" $bank] }
puts $table $head
set negative {}
dict for {group budget} $budgets {
  set line [format "%-14s %-6s %5d %6s %6s" $group [dict get $budget direction] \
    [llength [dict get $budget ports]] [ps [dict get $budget max]] [ps [dict get $budget min]]]
  foreach bank $banks {
    set value [dict get $slack $group $bank]
    if {$value < 0} { lappend negative "$bank $group" }
    append line [format " %8s" [ps $value]]
  }
  puts $table $line
}
close $table

set data [open $out_dir/hierarchy_$corner.data w]
puts $data [dict create clock $clock skew $skew budgets $budgets slack $slack]
close $data

set worst [tcl::mathfunc::min {*}[concat {*}[lmap group [dict values $slack] { dict values $group }]]]
puts [format "hierarchy %s %s: worst %.1f ps over %d groups in %d banks, table in %s" \
  $corner $check $worst [dict size $budgets] [llength $banks] $out_dir/hierarchy_$corner.txt]
if {[llength $negative]} { stop "$check missed at $corner in [join $negative {, }]" }
