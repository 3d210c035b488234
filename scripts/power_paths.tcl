# ============================================================================
# power_paths.tcl: slack of hold buffers and of every cell
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(PATHS_CORNER)
set level    $::env(PATHS_LEVEL)
set flow_dir $::env(PATHS_FLOW)
set table_kind $::env(PATHS_TABLE)
set out_file $::env(PATHS_OUT)

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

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
if {$level eq "bev_gather"} {
  read_liberty $::env(PATHS_BANK)/bev_bank_$corner.lib
}

# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------

read_verilog $flow_dir/final.v
link_design $level

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
read_spef $flow_dir/final.spef

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Times are in the libraries' unit, ps.
# Unconstrained pins give an empty or infinite value.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

set table [open $out_file w]
if {$table_kind eq "hold"} {
  puts $table "instance\thold_slack_ps\tdelay_ps"
  foreach cell [get_cells -quiet {hold* eco_hold*}] {
    set name [get_full_name $cell]
    set input  [get_pins $name/A]
    set output [get_pins $name/Y]
    set delay [slack_text [get_property $output arrival_min_rise]]
    set before [slack_text [get_property $input arrival_min_rise]]
    if {$delay ne "none" && $before ne "none"} {
      set delay [format %.2f [expr {$delay - $before}]]
    }
    puts $table "$name\t[slack_text [get_property $output slack_min]]\t$delay"
  }
} else {
  puts $table "instance\tsetup_slack_ps"
  foreach cell [get_cells *] {
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] == 0} {
      continue
    }
    set worst ""
    foreach pin $outputs {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    puts $table "[get_full_name $cell]\t[slack_text $worst]"
  }
}
close $table
puts "power_paths: $corner table written"
