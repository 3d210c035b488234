# ============================================================================
# bev_gather.sdc: timing constraints of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off and every layout stage name the mode, the layout stages func.
# Only synthesis reads the file with none, which gives the layout mode: the
# functional clocks with scan_en free. Shift mode is timed at sign-off
# alone. Func mode still times hold at every scan input, because one of the
# scan flop's hold arcs on SI has no condition, so the layout's hold repair
# covers the scan hops.
set mode layout
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {layout func shift}} {
  error "bev_gather.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 943
  set ring_period 5000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The park RAM has one view for every corner, so it takes 10% each way.
set ram_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $ram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $ram_cells
  set_timing_derate -late  -cell_delay 1.10 $ram_cells
}

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Test mode only bypasses the reset synchronizers and opens the clock gates,
# which shift mode times at its own clocks. Held off outside shift, it
# leaves no port-to-port path through the bypass in the functional budgets.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode opens every clock gate, bypasses the reset synchronizers and
# selects the scan inputs.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written without drivers, since the model would count the
# clock port's driver into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# The scan stitch gives the ring domain's 1,346 flops the last two chains
# of the top, whatever the chain count.
set chain_count [llength [get_ports scan_in*]]
set ring_chains [list [expr {$chain_count - 2}] [expr {$chain_count - 1}]]
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
foreach port [get_ports scan_in*] {
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  if {$chain in $ring_chains} { lappend ring_scan_in $port } else { lappend core_scan_in $port }
}
foreach port [get_ports scan_out*] {
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  if {$chain in $ring_chains} { lappend ring_scan_out $port } else { lappend core_scan_out $port }
}

set cell_inputs   [get_ports {cell_in_valid cell_in_data*}]
set cell_outputs  [get_ports {cell_in_ready}]
set bev_inputs    [get_ports {bev_out_ready}]
set bev_outputs   [get_ports {bev_out_valid bev_out_data*}]
set tile_inputs   [get_ports {tile_req_ready tile_fill_valid tile_fill_data* tile_fill_tag* tile_fill_last}]
set tile_outputs  [get_ports {tile_req_valid tile_req_data* tile_fill_ready}]
set alarm_outputs [get_ports {alarm_p alarm_n}]
set test_inputs   [concat [get_ports {scan_en test_mode}] $core_scan_in]

if {$mode eq "shift"} {
  set core_inputs  [concat $cell_inputs $bev_inputs $tile_inputs $test_inputs]
  set core_outputs [concat $cell_outputs $bev_outputs $tile_outputs $alarm_outputs $core_scan_out]
  set_input_delay  {*}$core -max 5000 $core_inputs
  set_input_delay  {*}$core -min 0    $core_inputs
  set_output_delay {*}$core -max 5000 $core_outputs
  set_output_delay {*}$core -min 0    $core_outputs
} else {
  set_input_delay  {*}$core -max 380 $cell_inputs
  set_input_delay  {*}$core -min 0   $cell_inputs
  set_output_delay {*}$core -max 380 $cell_outputs
  set_output_delay {*}$core -min 0   $cell_outputs

  set_input_delay  {*}$core -max 420 $bev_inputs
  set_input_delay  {*}$core -min 0   $bev_inputs
  set_output_delay {*}$core -max 420 $bev_outputs
  set_output_delay {*}$core -min 0   $bev_outputs

  set_input_delay  {*}$core -max 510 $tile_inputs
  set_input_delay  {*}$core -min 0   $tile_inputs
  set_output_delay {*}$core -max 510 $tile_outputs
  set_output_delay {*}$core -min 0   $tile_outputs

  set_output_delay {*}$core -max 470 $alarm_outputs
  set_output_delay {*}$core -min 0   $alarm_outputs

  set_input_delay  {*}$core -max 470 $test_inputs
  set_input_delay  {*}$core -min 0   $test_inputs
  set_output_delay {*}$core -max 470 $core_scan_out
  set_output_delay {*}$core -min 0   $core_scan_out

  # Outside shift, scan_en is 0 (by the case analysis above in func; the
  # layout mode, which synthesis reads before any scan flop exists, leaves
  # it free), and a scan mux with its select at 0 passes D: no value on a
  # scan input reaches a register, and a scan output carries no function.
  # Their setup is timed in shift mode at its own clock. The banks' scan_in
  # pins, whose timing view cannot see the case analysis, made this path
  # the worst of the func mode (Top route 01). Hold stays timed.
  set_false_path -setup -from $core_scan_in
  set_false_path -setup -to $core_scan_out
}

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------

set ring_inputs  [concat [get_ports {ring_in_valid ring_in_data* ring_out_ready}] $ring_scan_in]
set ring_outputs [concat [get_ports {ring_in_ready ring_out_valid ring_out_data*}] $ring_scan_out]

if {$mode eq "shift"} {
  set ring_budget 5000
} else {
  set ring_budget 2500
}
set_input_delay  {*}$ring -max $ring_budget $ring_inputs
set_input_delay  {*}$ring -min 0            $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0            $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset pin is asynchronous and reaches only its two-stage synchronizer
# (and, in test mode, the bypass), so it is bounded by one period of its own
# clock and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The commit request and its held shadow words go from ring_clk to core_clk
# through a two-stage synchronizer, the acknowledge back the same way. Each
# direction is bounded by one period of the capturing clock, and has no hold
# check, since the two clocks are asynchronous.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $ring_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
