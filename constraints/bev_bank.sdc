# ============================================================================
# bev_bank.sdc: timing constraints of the bank partition
# ============================================================================

# Port budgets (ps)
#
# Every functional port is registered at both ends: an xbar register of the
# top drives req_*, fill_* and core_rst_n into the bank's input register, and
# the bank's output register drives ret_* into an xbar return register. A
# budget is the part of one cycle spent outside the bank. The -max values
# come from the farthest bank (u_bank0, about 250 um of M7 from the xbar) at
# SS, the -min values from the nearest (u_bank2, u_bank3) at FF.
#
#   far input      clock to output 70, top driver 45, 300 um of M7 83,
#                  late derate 10                                   = 208
#   far return     300 um of M7 83, top input buffer 35, setup 25,
#                  late derate 7                                    = 150
#   -max           (943 - 30 uncertainty) / 2, rounded down         = 450
#   near input     clock to output 26 x 0.95, wire 1, less 30 with
#                  the bank late, less 20.7 of margin               = -25
#   near return    wire 1, less 21 of skew                          = -20
#   test inputs    top budget 470, channel wire 130                 = 600
#   scan outputs   top port budget 470, 300 um of M7 83, top output
#                  buffer 50, late derate 30, rounded up            = 700
#
# The near input's margin covers input registers clocked ahead of the mean
# arrival that the budgets count from, and a top tree that moves the bank
# late. An even split leaves the top over 240 ps at the far bank and the bank
# 463 ps from pin to register. The scan and test ports run straight to the
# top's own test ports, so they carry that port's budget plus the wire.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off and every layout stage name the mode, the layout stages func.
# Only synthesis reads the file with none, which gives the layout mode: the
# functional clock with scan_en free. Shift mode is timed at sign-off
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
  error "bev_bank.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 943
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The pixel RAM has one view for every corner, so it takes 10% each way.
set ram_cells [get_lib_cells -quiet */fakeram_256x128]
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

# Test mode only opens the clock gates, which shift mode times at its own
# clock, so every other mode holds it off.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode opens every clock gate and selects the scan inputs.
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
# The outputs drive up to 300 um of the top's M7 rather than a pin, which
# the placed top measures at about 45 fF.
set_load 50 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set functional_inputs [get_ports {core_rst_n req_* fill_*}]
set functional_outputs [get_ports {ret_*}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]

if {$mode eq "shift"} {
  set_input_delay  {*}$core -max 5000 [concat $functional_inputs $test_inputs]
  set_input_delay  {*}$core -min 0    [concat $functional_inputs $test_inputs]
  set_output_delay {*}$core -max 5000 [concat $functional_outputs $test_outputs]
  set_output_delay {*}$core -min 0    [concat $functional_outputs $test_outputs]
} else {
  # Windows of the block specification, section 6.6. The bank's registers
  # may be clocked up to 30 ps after their partners at the top and 20 ps
  # before them.
  set_input_delay  {*}$core -max 450  $functional_inputs
  set_input_delay  {*}$core -min -25  $functional_inputs
  set_input_delay  {*}$core -max 600  $test_inputs
  set_input_delay  {*}$core -min 0    $test_inputs
  set_output_delay {*}$core -max 450  $functional_outputs
  set_output_delay {*}$core -max 700  $test_outputs
  set_output_delay {*}$core -min -20  [concat $functional_outputs $test_outputs]
}
