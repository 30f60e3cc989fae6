# ============================================================================
# bfw_tile.tcl : tile settings by flow stage
# ============================================================================

set macro_lefs {}
set macro_libs {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is sized from the scan netlist. Width is a multiple of the
# site and of the M1 to M7 track pitches (1.728 um), height of the row and of
# the M2 to M6 pitches (8.64 um), so a mirrored copy stays on track.
set utilization    0.54
set aspect         1.2
set width_step     1.728
set height_step    8.64
set margin_x       0.864
set margin_y       1.08
set tap_distance   25

# Interface pins at the middle of the west edge, feedthrough pins on M5 at
# the same x on the south and north edges, near the east edge.
set interface_layers    {M4 M6}
set interface_pitch     {M4 0.096 M6 0.128}
set feedthrough_layer   M5
set feedthrough_pitch   0.096
set feedthrough_inset   4.0
set pin_depth           0.4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M6 straps are the tile's supply pins, which the top joins from M7. The
# rails reach M5 through single-cut via stacks at each strap, which carried
# most of the drop: with M5 at 5.4 um sign-off read 0.654% (run R19) against
# the tile's 0.4% share, with M5 at 2.7 um 0.285% (run R32).
set rail_width     0.018
set strap_m5       {width 0.12  spacing 0.072 pitch 2.7 offset 0.300}
set strap_m6       {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set grid_straps    [list M5 $strap_m5 M6 $strap_m6]
set grid_connects  {{M1 M2} {M2 M5} {M5 M6}}
set grid_pins      {M6}
set macro_grids    {}

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set place_density     0.62
set routing_layers    {M2 M6}
set clock_layers      {M4 M6}
set scan_chains       {clk 8}
set scan_ports        {clk {scan_in scan_out 0}}
set max_chain_length  2500
set async_inputs      {}
set root_gates        {u_core_gate.u_icg}
set repair_tns        20
set repair_passes     100

# Repair splits nets of more fan-out than this (flow only). In R68 the
# link input mx_valid reached 166 receiver multiplexers through one BUFx24
# on 83 fF, with up to 200 ps of wire delay to its far sinks at SS, and
# bank select nets of 60 to 90 sinks were driven by BUFx2 cells at up to
# 180 ps of slew on the scheduler-to-rotator paths (R70).
set max_fanout        32

# Long nets get a repeater every 150 um. At the top, scan and link nets
# cross the die from the west edge, and one unbuffered scan_in wire to an
# east tile took 888 ps.
set max_wire_length   150

# The first clock tree of the placed tile (WNS -6.7 ps) left -61.6 ps of
# setup from skew, and global route -99.3 ps (run R13), so setup is
# repaired after the tree and again on the global route's parasitics.
set late_setup_repair   1
set global_route_repair 1

# Slew and capacitance repair after the tree and after global route leaves
# this margin (percent) to the limits for routing.
set design_margins      {-slew_margin 15 -cap_margin 10}

# Global route's estimate of the slow corner's resistance is scaled by
# this factor, fitted to the routed tile's extraction.
set grt_resistance_scale 1.5

# Repair at global route keeps its buffers: removing one in R68's first
# global route stopped it with GRT-0229 (an edge's usage read 65535), as on
# the top in R45.
set grt_skip_buffer_removal 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffer          BUFx12_ASAP7_75t_L

# After the tree, the registers behind each clock gate are brought within
# this window (ps) of the register mean (branch_balance.tcl).
set branch_window         12

# The ungated registers hold the link and sample-bus inputs. R68 clocked
# them and the sample-bus data registers 30 ps ahead of the mean to spare
# hold repair on the inputs, which left one port register 62.3 ps early
# (R70, clocks) and cost the inputs setup. With the inputs' budgets and
# earliest launch taken from their sources (constraints, port budgets),
# every group is brought to the mean.
set branch_targets        {}
set clock_wire_layer      M5
set register_tree_macros  {}
set macro_clock_pin       clk
set hold_margin           10

# Hold repair takes delay cells, and leaves setup this margin (ps) for the
# legalization after it. With buffers alone it put seven BUFx2 on mx_data
# paths, which legalization spread until they missed setup by 81 to 130 ps
# (R68's first trees).
set hold_cells            {HB*xp67_ASAP7_75t_L}
set hold_setup_margin     30

# The routed ECO repairs setup by resizing and Vt alone (eco_repair.tcl)
set eco_sizing_only       1

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

set fill_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# The first global route overflowed only at the sample-bus input pins (M3
# 40, M5 77 edges, usage 52% and 25%), so those two layers give up less.
set layer_adjustments {M2 0.25 M3 0.15 M4 0.25 M5 0.10 M6 0.25}
set upper_layer_rc    {}

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# Full load at the planned density (W/mm2) over the outline, fed from the
# M6 pins, where the top's M7 straps join the tile.
set power_density   1.6
set supply_voltage  0.63
set drop_share      0.4
