# ============================================================================
# bfw_tile.sdc : tile constraints, func and shift modes
# ============================================================================

# Times in ps, loads in fF. The mode comes from SIGNOFF_MODE (func by default).
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "bfw_tile.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  set clk_period 909
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

# Timing views for the top are written without the driver, because
# write_timing_model would count it into every arc.
if {![info exists ::timing_model_views] || !$::timing_model_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # scan_en, which is also every clock gate's test enable, is held 0 in func,
  # so the gates follow their own enables and the flops capture D.
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is held 0 in func, where the tester never raises it.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # scan_en is held 1 for the whole shift, so every clock gate is open and
  # every flop shifts from SI.
  set_case_analysis 1 [get_ports scan_en]
  # test_mode is held 1 by the tester for the whole scan session.
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "func"} {
  set input_budget  500
  set output_budget 500
} else {
  set input_budget  [expr {0.4 * $clk_period}]
  set output_budget [expr {0.4 * $clk_period}]
}

set inputs [get_ports {rst_n mx_valid mx_data* mx_last mx_slot* res_ready sbus_in_* scan_en test_mode scan_in*}]
set outputs [get_ports {mx_ready res_valid res_data* res_last res_slot* sbus_out_* scan_out*}]

set_input_delay  {*}$outside -max $input_budget $inputs
# The top holds its port registers within 5% of the functional period of
# its mean, so an input may be launched that much ahead of the tile's own
# mean. With a minimum of 0, the flat timing of R32 and R47 read -98.6 ps of
# hold at sbus_in_valid[0].
set launch_skew  [expr {0.05 * 909}]
set_input_delay  {*}$outside -min [expr {-$launch_skew}] $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
