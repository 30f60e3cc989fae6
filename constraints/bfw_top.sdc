# ============================================================================
# bfw_top.sdc : engine top constraints, func and shift modes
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
  error "bfw_top.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  set clk_period      909
  set ring_clk_period 5000
} else {
  set clk_period      10000
  set ring_clk_period 10000
}
create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # scan_en, which is also every clock gate's test enable, is held 0 in func,
  # so the gates follow their own enables and the flops capture D.
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is held 0 in func, so both reset synchronizers drive their
  # domains and the raw reset inputs reach nothing but the first stages.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # scan_en is held 1 for the whole shift, so every clock gate is open and
  # every flop shifts from SI.
  set_case_analysis 1 [get_ports scan_en]
  # test_mode is held 1 by the tester for the whole scan session, which
  # selects the raw reset inputs past the synchronizers.
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Snapshot port, west edge
set snap_inputs  [get_ports {snap_valid snap_data* snap_slot* snap_first snap_close}]
set snap_outputs [get_ports snap_ready]

# Precoder read port, east edge
set ev_inputs  [get_ports {ev_req_valid ev_req_slot* ev_req_word* ev_rsp_ready}]
set ev_outputs [get_ports {ev_req_ready ev_rsp_valid ev_rsp_data*}]

# Sample bus, south in and north out
set sbus_inputs  [get_ports {sbus_in_data* sbus_in_valid*}]
set sbus_outputs [get_ports {sbus_out_data* sbus_out_valid*}]

# Resets, asynchronous in func. In shift the raw resets pass the
# synchronizers and act as tester inputs, so they join the budgets of their
# domains there.
set reset_ports [expr {$mode eq "shift" ? {rst_n ring_rst_n} : {}}]

# Register ring and its chain, west edge
set ring_inputs  [get_ports [list {*}[lrange $reset_ports 1 1] ring_in_valid ring_in_data*]]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

# The ring_clk chain's ports are other ports: half the ring_clk period in func
set ring_test_inputs  [get_ports {scan_in[69]}]
set ring_test_outputs [get_ports {scan_out[69]}]

# Core reset and test, west edge
set clk_chains {}
for {set chain 0} {$chain < 69} {incr chain} {
  lappend clk_chains $chain
}
set test_inputs  [get_ports [list {*}[lrange $reset_ports 0 0] scan_en test_mode {*}[lmap c $clk_chains {string cat scan_in\[$c\]}]]]
set test_outputs [get_ports [lmap c $clk_chains {string cat scan_out\[$c\]}]]

if {$mode eq "func"} {
  set budgets [list \
    snap 410  core \
    ev   365  core \
    sbus 455  core \
    ring 2000 ring \
    ring_test [expr {0.5 * $ring_clk_period}] ring \
    test 455  core]
} else {
  set budgets [list \
    snap [expr {0.4 * $clk_period}]      core \
    ev   [expr {0.4 * $clk_period}]      core \
    sbus [expr {0.4 * $clk_period}]      core \
    ring [expr {0.4 * $ring_clk_period}] ring \
    ring_test [expr {0.4 * $ring_clk_period}] ring \
    test [expr {0.4 * $clk_period}]      core]
}
foreach {group budget domain} $budgets {
  set outside [set ${domain}_outside]
  set_input_delay  {*}$outside -max $budget [set ${group}_inputs]
  set_input_delay  {*}$outside -min 0       [set ${group}_inputs]
  set_output_delay {*}$outside -max $budget [set ${group}_outputs]
  set_output_delay {*}$outside -min 0       [set ${group}_outputs]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # The reset inputs take their budgets from the clock edge itself and not
  # from a register's arrival, which would add the tree's latency (1,068 ps at
  # the top, run R17) to a delay that is bounded without clock latency.
  set_input_delay  -clock clk -max 455 [get_ports rst_n]
  set_input_delay  -clock clk -min 0   [get_ports rst_n]
  set_input_delay  -clock ring_clk -max 2000 [get_ports ring_rst_n]
  set_input_delay  -clock ring_clk -min 0    [get_ports ring_rst_n]
  # rst_n is asynchronous to clk and reaches only the first stage of its
  # synchronizer, so its delay is bounded to one clk period, without hold.
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
  # No hold check on the asynchronous rst_n: the synchronizer resolves it.
  set_false_path -hold -from [get_ports rst_n]
  # ring_rst_n is asynchronous to ring_clk and reaches only the first stage of
  # its synchronizer, so its delay is bounded to one ring_clk period.
  set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_clk_period
  # No hold check on the asynchronous ring_rst_n: the synchronizer resolves it.
  set_false_path -hold -from [get_ports ring_rst_n]
}

# ----------------------------------------------------------------------------
# Scan ports in func
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # scan_in and scan_out carry data in shift only (integration notes,
  # section 3). In func scan_en is held 0, so the SI pins that the scan_in
  # ports reach are deselected, and nothing outside samples scan_out. That
  # each scan_in port reaches only SI pins and tile scan_in pins, each
  # scan_out port only a chain's last flop or a tile's scan_out pin, and
  # every SE pin scan_en, is checked on the netlist by scripts/scan_ports.py.
  # Their setup is left out in func; their hold is kept.
  set_false_path -setup -from [get_ports scan_in*]
  # The same reason holds for the outputs: scan_out shows a chain's last flop.
  set_false_path -setup -to [get_ports scan_out*]
}

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

set crossing_bound [expr {min($clk_period, $ring_clk_period)}]

# Ring to core: each crossing is a synchronized request or data held stable
# under it, so only its delay is bounded, to the faster period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
# Ring to core hold is left out, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: the same handshake scheme in the other direction, bounded to
# the faster period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
# Core to ring hold is left out, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
