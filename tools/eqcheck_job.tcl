# ============================================================================
# eqcheck_job.tcl: eqcheck run folder and job file
# ============================================================================

# tclsh tools/eqcheck_job.tcl RUN_DIR key value ...
#   top, reference, netlist, models, hints, clocks, libraries, hold,
#   drop_ports, reset, reset_cycles, budget, threads
#
# eqcheck refuses inputs in its working folder and paths through a symbolic
# link, so the run folder is resolved and the inputs are copied one folder
# below it. A port in drop_ports is taken off the netlist's copy (the
# reference is written without it). The netlists in models define macros
# that the netlist instantiates, so that they are compared by their models
# and not as boxes.

set run_dir [file normalize [lindex $argv 0]]
set options [dict create models {} hints {} hold {} drop_ports {} reset {} reset_cycles 4 budget 3600 threads 0]
foreach {key value} [lrange $argv 1 end] {
  dict set options $key $value
}
foreach key {top reference netlist clocks libraries} {
  if {![dict exists $options $key]} {
    error "eqcheck_job.tcl: no $key given"
  }
}

proc real_path {path} {
  set path [file normalize $path]
  set resolved {}
  foreach part [file split $path] {
    set resolved [file join $resolved $part]
    while {[file type $resolved] eq "link"} {
      set resolved [file normalize [file join [file dirname $resolved] [file readlink $resolved]]]
    }
  }
  return $resolved
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc quoted {items} {
  return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

# ----------------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------------

file mkdir $run_dir
set run_dir [real_path $run_dir]
file delete -force $run_dir/in
file mkdir $run_dir/in

set top [dict get $options top]
set reference [dict get $options reference]
file copy $reference $run_dir/in/reference.v
file copy $reference.boxes $run_dir/in/reference.v.boxes

# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

# A dropped output becomes a plain wire of the netlist's top module.
set netlist [read_text [dict get $options netlist]]
foreach port [dict get $options drop_ports] {
  set header_pattern "(module\\s+$top\\s*\\()(\[^)\]*)\\)\\s*;"
  if {![regexp $header_pattern $netlist -> opening ports]} {
    error "eqcheck_job.tcl: no module $top in the netlist"
  }
  set kept [lmap name [split $ports ,] {
    if {[string trim $name] eq $port} continue
    set name
  }]
  set netlist [regsub $header_pattern $netlist "\\1[join $kept ,]);"]
  set output_pattern "output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
  if {![regsub $output_pattern $netlist "wire\\1 $port;" netlist]} {
    error "eqcheck_job.tcl: $port is no output of $top"
  }
}
write_text $run_dir/in/netlist.v $netlist

set model_paths {}
foreach model [dict get $options models] {
  file copy $model $run_dir/in/[file tail $model]
  lappend model_paths in/[file tail $model]
}

set hint_paths {}
foreach hint [dict get $options hints] {
  file copy $hint $run_dir/in/[file tail $hint]
  lappend hint_paths in/[file tail $hint]
}

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

set clocks [dict get $options clocks]
set lines [list \
  "input_paths:" \
  "  - [quoted {in/reference.v in/reference.v.boxes}]" \
  "  - [quoted [list in/netlist.v {*}$model_paths in/reference.v.boxes]]" \
  "verilog_design1_top: $top" \
  "verilog_design2_top: $top" \
  "liberty_files: [quoted [lmap library [dict get $options libraries] { file normalize $library }]]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [quoted $clocks]" \
  "report_json: report.json" \
  "log_file: eqcheck.log" \
  "budget_wall_s: [dict get $options budget]"]

# Glitch and crossing guards need one clock.
if {[llength $clocks] > 1} {
  lappend lines "control_rule: off"
}
if {[dict size [dict get $options hold]]} {
  set held [lmap {name value} [dict get $options hold] { string cat "$name: $value" }]
  lappend lines "constants: \{[join $held {, }]\}"
}
# A netlist with registers that synthesis never wrote, such as scan flops,
# is compared from the reset on.
if {[dict size [dict get $options reset]]} {
  set held [lmap {name value} [dict get $options reset] { string cat "$name: $value" }]
  lappend lines "reset: \{[join $held {, }]\}"
  lappend lines "reset_cycles: [dict get $options reset_cycles]"
}
if {[llength $hint_paths]} {
  lappend lines "hints: [quoted $hint_paths]"
}
if {[dict get $options threads] > 0} {
  lappend lines "threads: [dict get $options threads]"
}
write_text $run_dir/job.yaml "[join $lines \n]\n"
puts $run_dir
