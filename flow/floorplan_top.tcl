# ============================================================================
# floorplan_top.tcl : tile columns, spine SRAMs, strips and pins
# ============================================================================

source [file dirname [info script]]/common.tcl

read_views
read_verilog $results/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}

# ----------------------------------------------------------------------------
# Macros and spine logic
# ----------------------------------------------------------------------------

set tiles {}
set srams {}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "bfw_tile"} {
    lappend tiles [$inst getName]
  } elseif {[$master getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  } else {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {[lsort $tiles] ne [lsort [concat $west_tiles $east_tiles]]} {
  error "tile instances [lsort $tiles] differ from the floorplan's columns"
}
if {[llength $srams] != 11} {
  error "expected 11 SRAMs, found [llength $srams]"
}

set tile_master [[ord::get_db] findMaster bfw_tile]
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Covariance SRAMs: the eight that the top's covariance store holds, the
# rest are the eigenvector store's.
set cov_srams [lsort -dictionary [lsearch -all -inline $srams u_cov_store*]]
set ev_srams  [lsort -dictionary [lsearch -all -inline $srams u_ev_store*]]
if {[llength $cov_srams] != 8 || [llength $ev_srams] != 3} {
  error "SRAMs split [llength $cov_srams] covariance and [llength $ev_srams] eigenvector, expected 8 and 3"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The spine is as wide as the SRAM columns plus the logic at spine_util,
# and at least as wide as the row of eigenvector SRAMs.
set column_height [expr {4 * $tile_height + 3 * $tile_channel}]
set sram_column   [expr {$sram_width + 2 * $sram_halo}]
set logic_width   [expr {$logic_area / $spine_util / $column_height}]
set spine_width   [expr {max(2 * $sram_column + $logic_width, 3 * $sram_width + 2 * $sram_gap + 2 * $sram_halo)}]
set spine_width   [snap_up $spine_width $width_step]
if {$sram_height + $sram_gap + 4 * $sram_height + 3 * $sram_gap > $column_height} {
  error "the spine ($column_height um) is too short for the SRAMs"
}

set west_x  $margin_x
set spine_x [expr {$west_x + $tile_width + $spine_channel}]
set east_x  [expr {$spine_x + $spine_width + $spine_channel}]
set width   [snap_up [expr {$east_x + $tile_width + $margin_x}] $width_step]
set east_x  [expr {$width - $margin_x - $tile_width}]
set spine_width [expr {$east_x - $spine_channel - $spine_x}]

set column_y [expr {$margin_y + $strip_height}]
set height   [snap_up [expr {$column_y + $column_height + $strip_height + $margin_y}] $height_step]
set column_y [expr {($height - $column_height) / 2}]

initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] \
  -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# West column mirrored so that both interface edges face the spine.
foreach west $west_tiles east $east_tiles row {0 1 2 3} {
  set y [expr {$column_y + $row * ($tile_height + $tile_channel)}]
  place_macro -macro_name $west -location [list $west_x $y] -orientation MY
  place_macro -macro_name $east -location [list $east_x $y] -orientation R0
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Covariance SRAMs in two columns of four at the north end of the spine,
# pins (west edge in R0) facing the middle; eigenvector SRAMs in a row at
# the south end.
set top_y [expr {$column_y + $column_height}]
foreach sram $cov_srams index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % 4}]
  set y [expr {$top_y - ($row + 1) * $sram_height - $row * $sram_gap}]
  if {$index < 4} {
    place_macro -macro_name $sram -location [list [expr {$spine_x + $sram_halo}] $y] -orientation MY
  } else {
    place_macro -macro_name $sram -location [list [expr {$spine_x + $spine_width - $sram_halo - $sram_width}] $y] -orientation R0
  }
}
set row_width [expr {3 * $sram_width + 2 * $sram_gap}]
set row_x [expr {$spine_x + ($spine_width - $row_width) / 2}]
foreach sram $ev_srams index {0 1 2} {
  set x [expr {$row_x + $index * ($sram_width + $sram_gap)}]
  place_macro -macro_name $sram -location [list $x $column_y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# The channels between tiles carry the snapshot, ring and precoder wires to
# the spine, where their registers belong. Soft blockages keep global
# placement out of them, while repeaters and hold cells may still be
# legalized there. Without them the accumulator's input registers and their
# delay cells sat in the channel between the west tiles, 60 to 120 um from
# the spine, missed setup by 142.6 ps after legalization (run R35) and did
# not route globally (run R36).
set channel_blockages 0
foreach column [list $west_tiles $east_tiles] {
  for {set row 1} {$row < 4} {incr row} {
    set box [[$block findInst [lindex $column $row]] getBBox]
    set below [[$block findInst [lindex $column [expr {$row - 1}]]] getBBox]
    set x_low [expr {[lindex $column 0] in $west_tiles ? round($margin_x * $dbu) : [$box xMin]}]
    set x_high [expr {[lindex $column 0] in $west_tiles ? [$box xMax] : round(($width - $margin_x) * $dbu)}]
    set blockage [odb::dbBlockage_create $block $x_low [$below yMax] $x_high [$box yMin]]
    $blockage setSoft
    incr channel_blockages
  }
}
if {$channel_blockages != 6} {
  error "expected 6 channel blockages, made $channel_blockages"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Sample bus pins straight below and above the tile pins that they feed, so
# each bit runs on M5 through its strip.
proc pin_x {inst pin} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  set box [$iterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set wire [microns [[[ord::get_db_tech] findLayer $feedthrough_layer] getWidth]]
foreach {column bottom top offset} [list west u_tile_w0 u_tile_w3 0 east u_tile_e0 u_tile_e3 256] {
  set side [expr {$offset ? 1 : 0}]
  place_pin -pin_name "sbus_in_valid\[$side\]" -layer $feedthrough_layer \
    -location [list [pin_x $bottom sbus_in_valid] [expr {$pin_depth / 2}]] -pin_size [list $wire $pin_depth] -force_to_die_boundary
  place_pin -pin_name "sbus_out_valid\[$side\]" -layer $feedthrough_layer \
    -location [list [pin_x $top sbus_out_valid] [expr {$height - $pin_depth / 2}]] -pin_size [list $wire $pin_depth] -force_to_die_boundary
  for {set bit 0} {$bit < 256} {incr bit} {
    set name "sbus_in_data\[[expr {$offset + $bit}]\]"
    place_pin -pin_name $name -layer $feedthrough_layer \
      -location [list [pin_x $bottom "sbus_in_data\[$bit\]"] [expr {$pin_depth / 2}]] -pin_size [list $wire $pin_depth] -force_to_die_boundary
    set name "sbus_out_data\[[expr {$offset + $bit}]\]"
    place_pin -pin_name $name -layer $feedthrough_layer \
      -location [list [pin_x $top "sbus_out_data\[$bit\]"] [expr {$height - $pin_depth / 2}]] -pin_size [list $wire $pin_depth] -force_to_die_boundary
  }
}

# Snapshot, ring, clock, reset and scan pins enter through the mouths of
# the west channels, precoder pins leave through the east channels. The
# snapshot and precoder pins take the lowest channels (row 1), which face
# the open south half of the spine: beside the channels of rows 2 and 3 the
# covariance SRAM columns leave only a 7 um corridor, where the snapshot
# registers crowded and global routing overflowed (run R42).
proc channel_region {side row} {
  global column_y tile_height tile_channel
  set low [expr {$column_y + $row * ($tile_height + $tile_channel) - $tile_channel}]
  return "$side:[format %.3f $low]-[format %.3f [expr {$low + $tile_channel}]]"
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![string match sbus_* [$bterm getName]]} {
    lappend pins [$bterm getName]
  }
}
set snap_pins [lsearch -all -inline $pins snap_*]
set ev_pins   [lsearch -all -inline $pins ev_*]
set rest      [lsearch -all -inline -not [lsearch -all -inline -not $pins snap_*] ev_*]
set_io_pin_constraint -pin_names $snap_pins -region [channel_region left 1]
set_io_pin_constraint -pin_names [lrange [lsort -dictionary $rest] 0 [expr {[llength $rest] / 2 - 1}]] -region [channel_region left 2]
set_io_pin_constraint -pin_names [lrange [lsort -dictionary $rest] [expr {[llength $rest] / 2}] end] -region [channel_region left 3]
set_io_pin_constraint -pin_names $ev_pins -region [channel_region right 1]
place_pins -hor_layers $pin_layers -ver_layers $feedthrough_layer -min_distance 1 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

set channel [open $results/floorplan.txt w]
puts $channel [format "%-28s %12.3f" "die width (um)" $width]
puts $channel [format "%-28s %12.3f" "die height (um)" $height]
puts $channel [format "%-28s %12.3f" "tile width (um)" $tile_width]
puts $channel [format "%-28s %12.3f" "tile height (um)" $tile_height]
puts $channel [format "%-28s %12.3f" "spine width (um)" $spine_width]
puts $channel [format "%-28s %12.1f" "spine logic area (um2)" $logic_area]
close $channel

check_macros
write_checkpoint 2_floorplan
