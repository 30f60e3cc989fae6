# ============================================================================
# bfw_top.tcl : top settings by flow stage
# ============================================================================

set tile_dir   [file dirname $results]/bfw_tile
set macro_lefs [list $tile_dir/bfw_tile.lef]
set macro_libs [list $tile_dir/bfw_tile_CORNER.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two tile columns, west mirrored, around a spine of SRAMs and top logic,
# with a strip of sample-bus registers below and above.
set tile_channel    10.0
set spine_channel   5.0
set strip_height    10.8
set margin_x        0.864
set margin_y        1.08
set spine_util      0.45
set sram_halo       2.0
set sram_gap        4.0
set width_step      1.728
set height_step     8.64
set tap_distance    25

set west_tiles      {u_tile_w0 u_tile_w1 u_tile_w2 u_tile_w3}
set east_tiles      {u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3}
set pin_layers      {M4 M6}
set feedthrough_layer M5
set pin_depth       0.4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M7 straps cross tiles and spine and join the tiles' M6 pins; M8 and M9
# form the mesh under the bumps. The cut pitches keep pdngen's via arrays
# inside the deck's V6 and V8 spacing. Each rail's bumps stand 70.7 um
# apart in the checkerboard, so the mesh covers half of M8 and M9: at a
# 25 um pitch the tiles' pins read 3.9% of drop at full load, at 6.4 um
# about 1.6%.
set rail_width     0.018
set grid_straps    {
  M5 {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
  M6 {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
  M7 {width 0.544 spacing 0.128 pitch 10.8 offset 1.000}
  M8 {width 1.6   spacing 0.4   pitch 6.4  offset 2.000}
  M9 {width 1.6   spacing 0.4   pitch 6.4  offset 2.000}
}
set grid_connects  {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}
set grid_pins      {M9}
set macro_grids    {
  fakeram_256x128 {2.0 2.0 2.0 2.0} {{M4 M5}}
  bfw_tile        {1.0 1.0 1.0 1.0} {{M6 M7 0.078}}
}

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

# At 0.55 the accumulator filled the 26 um between the covariance SRAM
# columns to 60 to 86% of each 10 um bin, and its 1,199 hold cells could only
# be legalized up to 36 um away, which cost 110.8 ps of setup (run R41). The
# spine's logic covers about 28% of the free area, so 0.40 still leaves it
# compact.
set place_density     0.40
set routing_layers    {M2 M7}
set clock_layers      {M4 M7}
set scan_chains       {clk 5 ring_clk 1}
set scan_ports        {clk {scan_in scan_out 64} ring_clk {scan_in scan_out 69}}
set max_chain_length  2500
set async_inputs      {rst_n ring_rst_n}
# Hold target of the raw resets' paths in the flow (common.tcl)
set reset_hold_delay  220
set root_gates        {}
set repair_tns        20
set repair_passes     100

# Cells that global placement leaves in a channel or over a tile move past
# the spine channel, spread over this many um by how deep they lay
# (place.tcl): piled at the channel's edge, they were legalized into the
# snapshot channel's mouth and global routing overflowed there (R60).
set evacuation_spread 10.0

# Nets from the spine to the strips (the column resets) reach them through
# relays in the spine channel, not over the tile columns (strip_relay.tcl).
set strip_relay_cell  BUFx4f_ASAP7_75t_L

# Each row's link stage stands in a region of the spine this tall (um),
# centred on its two tiles' link pins and kept off the SRAMs (place.tcl).
set link_stages       {u_link_row0 u_tile_w0 u_tile_e0 u_link_row1 u_tile_w1 u_tile_e1
                       u_link_row2 u_tile_w2 u_tile_e2 u_link_row3 u_tile_w3 u_tile_e3}
set link_stage_height 30

# Long nets get a repeater every 70 um. Scan and link nets cross the die
# from the west edge, and a scan_in wire to an east tile took 888 ps
# unbuffered and still 405 ps with a repeater every 150 um (run R12).
set max_wire_length   70

# Setup repair after the tree made no first pass in 15 minutes on the top
# in run R17, whose tree spread the registers over 430 to 1,300 ps. With the
# tree balanced (cts.tcl) the top repairs setup after the tree and at global
# route again.
set late_setup_repair   1
set global_route_repair 1

# Repair at global route keeps its buffers (global_route.tcl, run R45).
set grt_skip_buffer_removal 1

# Slew and capacitance are repaired with margins after the tree and at
# global route: R67 read 94 pins over the slew limit at SS, at the inputs
# of repair's wire repeaters. The slow corner's resistance at global route
# takes the tile's fitted scale (runs/rc_correlation.rst), since R66 read
# -7.6 ps after global route's repair and -76.2 ps extracted.
set design_margins      {-slew_margin 15 -cap_margin 10}
set grt_resistance_scale 1.5

# Hold repair after the tree placed 7,143 buffers and still missed, and the
# spine could not legalize them (DPL-0036, run R21), while the tree spread
# the registers over 824 to 1,074 ps. The tree now builds the registers'
# branch without the tiles and gives the tiles their own (cts.tcl), and hold
# is repaired again.
set hold_repair         1

# Tiles whose clock pins are balanced against their views' insertion delay
set insertion_macros  {bfw_tile}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffer          BUFx12_ASAP7_75t_L
set clock_wire_layer      M5
set register_tree_macros  {fakeram_256x128}
set macro_clock_pin       clk
set hold_margin           10

# Port registers are balanced to 30 ps of the registers' mean on placement
# parasitics, which leaves 15 ps of sign-off's 45.45 ps for routing.
# Late groups tap the tree higher with a repeater every 60 um (cts.tcl).
set port_register_window  30
set port_branch_repeat    60
# Clock pins over 65 ps at SS on the tree's or the global routes'
# parasitics get their net split into groups of at most 24 loads within
# 40 um, or a gate that drives an SRAM alone is resized (clock_slew.tcl);
# sign-off allows 60 ps at TT.
set clock_slew_limit      65
set clock_slew_span       40
set clock_slew_fanout     24
set clock_slew_gate       ICGx5

# Port branch cells keep this far (um) from the channels' soft blockages
# (cts.tcl, runs R51 and R52).
set port_channel_margin   12

# Input ports need up to 160 ps of hold at the slow corner (the SDC counts
# them from the registers' mean arrival of about 820 ps, both clock paths
# derated by 5%), and repair with buffers alone placed 7,114 BUFx2 that the
# die could not legalize (DPL-0036 after the balanced tree). Hold repair may
# use the kit's LVT delay cells. With the RVT ones too it chose HB4xp67_R,
# which gave 130 to 170 ps each at SS for the hold it needed at FF, and the
# snapshot inputs then missed setup by 158 ps.
set hold_cells            {HB*xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

set fill_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
# Over the tiles only M7 is free, and the column reset nets run 640 um from
# strip to strip there, each with its repeaters stacked at one x: in run R45
# five of them overflowed one gcell column over the whole die height (one
# track each, 1,307 gcells in a five-pass probe). M7 is derated less.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.10}
# The strips between the die's edge and the tile columns are closed below
# M7 (global_route.tcl, run R50's electrical check).
set edge_strip_layers {M2 M3 M4 M5 M6}

# The platform gives M8 and M9 no resistance, which stops extraction and
# drop analysis. The values are the extraction rules'.
set upper_layer_rc    {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# Full load at the planned density (W/mm2), each SRAM at its enabled power
# (W), bumps in a checkerboard at the bump pitch with a 16 um pad.
set power_density   1.6
set sram_power      3e-3
set supply_voltage  0.63
set bump_pitch      50.0
set pad_size        16.0
set drop_share      2.0
