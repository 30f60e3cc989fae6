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

# In func every input has 500 ps outside the tile and every output 500 ps
# (specification, section 9.7), except where the source or sink sits beside
# the tile:
# - mx_valid, mx_data, mx_last and mx_slot come from the top's link stage of
#   the tile's row, a register about 55 um from the pins. Its clock-to-output
#   (about 90 ps at SS), the wire and a launch up to 45.45 ps after the mean
#   fit in 300 ps.
# - sbus_in comes from the neighbour tile's sbus_out port registers across
#   the 10 um channel, or from the top's strip entry register beside the
#   tile. The tile's sbus_out is held to 909 - 27 - 560 = 322 ps after the
#   mean, which with the channel and the launch skew fits in 400 ps.
# In shift every port has 40% of the period.
set inputs [get_ports {rst_n mx_valid mx_data* mx_last mx_slot* res_ready sbus_in_* scan_en test_mode scan_in*}]
set outputs [get_ports {mx_ready res_valid res_data* res_last res_slot* sbus_out_* scan_out*}]
if {$mode eq "func"} {
  set input_budgets [list \
    [get_ports {rst_n res_ready scan_en test_mode scan_in*}] 500 \
    [get_ports {mx_valid mx_data* mx_last mx_slot*}]         300 \
    [get_ports {sbus_in_*}]                                  400]
  set output_budgets [list \
    [get_ports {mx_ready res_valid res_data* res_last res_slot* scan_out*}] 500 \
    [get_ports {sbus_out_*}]                                                560]
} else {
  set input_budgets  [list $inputs  [expr {0.4 * $clk_period}]]
  set output_budgets [list $outputs [expr {0.4 * $clk_period}]]
}
foreach {ports budget} $input_budgets {
  set_input_delay  {*}$outside -max $budget $ports
}
foreach {ports budget} $output_budgets {
  set_output_delay {*}$outside -max $budget $ports
}

# The top holds its port registers within 5% of the functional period of
# its mean, so an input may be launched that much ahead of the tile's own
# mean. With a minimum of 0, the flat timing of R32 and R47 read -98.6 ps of
# hold at sbus_in_valid[0]. Every input but scan_in is launched by a
# register (a neighbour tile's port register, a strip or link stage
# register, the collector's res_ready register or the reset register), so
# its earliest arrival adds that register's clock-to-output: the kit's
# fastest flop (DFFHQNx1 in SLVT) takes 22.3 ps at FF at its smallest load
# and input slew, 21 ps with the 0.95 early derate. The tile's scan_in pins
# are driven from the top's scan_in ports, with no register in between.
set launch_skew      [expr {0.05 * 909}]
set launch_clock_out 21
set_input_delay  {*}$outside -min [expr {$launch_clock_out - $launch_skew}] \
  [get_ports {rst_n mx_valid mx_data* mx_last mx_slot* res_ready sbus_in_* scan_en test_mode}]
set_input_delay  {*}$outside -min [expr {-$launch_skew}] [get_ports scan_in*]
set_output_delay {*}$outside -min 0 $outputs

# ----------------------------------------------------------------------------
# Scan ports in func
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # scan_in carries data in shift only (integration notes, section 3). In
  # func scan_en is held 0, so the SI pins that the scan_in ports reach are
  # deselected. That each scan_in port reaches only SI pins, and every SE
  # pin scan_en, is checked on the netlist by scripts/scan_ports.py. Their
  # setup is left out in func; their hold is kept. Run R70 read -149.5 ps
  # of func setup on scan_in[4], through the delay cells that hold repair
  # put there for the shift mode's launch skew.
  set_false_path -setup -from [get_ports scan_in*]
}
