# ============================================================================
# global_route.tcl : global routing and repair on its parasitics
# ============================================================================

source [file dirname [info script]]/common.tcl

read_checkpoint 6_cts
set ::clock_tree_built 1
read_constraints

# Shift paths into SI pins switch only in shift, at 10 ns, so repair leaves
# their setup out and keeps their hold. At the top they read -304 ps at the
# functional period after the tree (run R17).
set_false_path -setup -to [get_pins */SI]

# At the top, the tile scan paths cross the die from the west edge and miss
# in func by their wire alone (run R17), which no repair can mend. Repair
# leaves their setup to sign-off, which still times them.
if {[llength [get_cells -quiet u_tile_*]]} {
  set_false_path -setup -to [get_pins u_tile_*/scan_in*]
  set_false_path -setup -through [get_pins u_tile_*/scan_out*] -to [get_ports scan_out*]
}
set_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# On the routed tile R32 the global route's estimate read the worst 20
# paths 71 ps better than the extraction did (data 725 against 785 ps on
# average), although the kit's layer RC matches the extraction per micron:
# routed nets run longer than their guides and climb a via stack at each
# pin. With the slow corner's resistance scaled by 1.2 and 1.35 the same
# paths read 750 and 773 ps (runs/rc_correlation.rst).
if {[info exists grt_resistance_scale]} {
  scale_resistance slow $grt_resistance_scale
}
set_dont_use [get_lib_cells $dont_use_cells]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Layer adjustments are set from the congestion report of the previous run.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Between the die's edge and a tile column lies a strip of under 1 um that
# the tiles' obstructions leave open on every layer. Nets from one channel
# to the next took it on M2 to M6 in place of M7 over the tile: in run R47
# a 150 um run there read 4.6 kOhm, and its repeater's input reached 494 ps
# of slew at TT (R50, electrical). Where a level lists edge_strip_layers,
# those layers are closed beside each block, over its height.
if {[info exists edge_strip_layers]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $insertion_macros} {
      continue
    }
    set box [$inst getBBox]
    set regions {}
    if {[$box xMin] - [$die xMin] < 2 * $dbu} {
      lappend regions [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
    }
    if {[$die xMax] - [$box xMax] < 2 * $dbu} {
      lappend regions [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
    }
    foreach region $regions {
      set microns [lmap value $region {expr {$value / double($dbu)}}]
      foreach layer $edge_strip_layers {
        set_global_routing_region_adjustment $microns -layer $layer -adjustment 1.0
      }
      puts "edge strip closed on $edge_strip_layers: $microns"
    }
  }
}
file delete -force $results/7_grt_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $results/7_grt_congestion.rpt

estimate_parasitics -global_routing
set summary $results/7_grt_summary.txt
timing_summary_header $summary
timing_summary $summary "global route"

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

# Incremental repair_design on the tile ran 8 minutes without finishing a
# first pass, so the repair here is a level setting.
if {$global_route_repair} {
  global_route -start_incremental
  # Clock pins over the slew limit on the global routes (clock_slew.tcl)
  # The legalizer is set up first: insert_buffer snaps each new cell with
  # it, and uninitialized it stopped the stage with a floating-point
  # exception (run R53).
  if {[info exists clock_slew_limit]} {
    source [file dirname [info script]]/clock_slew.tcl
    file delete -force $results/7_grt_clock_slew.txt
    detailed_placement
    repair_clock_slew $results/7_grt_clock_slew.txt "global route"
  }
  # test_mode is held by case analysis in every mode, so repair_design would
  # leave its net alone, while sign-off judges its slew (2.5 ns at the top's
  # reset synchronizers, which it reaches unbuffered from the west edge, run
  # R26). Its case is lifted for repair_design and set again after.
  set held [get_ports -quiet test_mode]
  if {[llength $held]} {
    unset_case_analysis $held
  }
  if {[info exists design_margins]} {
    repair_design {*}$design_margins
  } else {
    repair_design
  }
  if {[llength $held]} {
    set_case_analysis 0 $held
  }
  # A level may keep repair from removing buffers here: at the top, the
  # incremental route after a repair that had removed 104 buffers stopped
  # with GRT-0229 (an edge's usage read 65535) at the snapshot repeaters in
  # a channel mouth (run R45).
  set removal [expr {[info exists grt_skip_buffer_removal] && $grt_skip_buffer_removal ? "-skip_buffer_removal" : ""}]
  if {$late_setup_repair} {
    repair_timing -setup -repair_tns $repair_tns -max_passes $repair_passes {*}$removal
  }
  if {![info exists hold_repair] || $hold_repair} {
    repair_hold
  }
  puts "SLVT cells returned to LVT: [limit_slvt_share]"
  connect_supplies
  legalize
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $results/7_grt_congestion.rpt
  check_placement -verbose
  check_supplies
  estimate_parasitics -global_routing
  timing_summary $summary "repair"
}

violations_by_unit $results/7_grt_units.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results/7_grt_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/7_grt_hold.txt

# Overflow: the sum over every congested edge of the report.
set overflow 0
set edges 0
if {[file exists $results/7_grt_congestion.rpt]} {
  set channel [open $results/7_grt_congestion.rpt]
  set text [read $channel]
  close $channel
  foreach {match amount} [regexp -all -inline {overflow:(\d+)} $text] {
    incr overflow $amount
    incr edges
  }
  if {$edges != [regexp -all {violation type} $text]} {
    error "unread entries in $results/7_grt_congestion.rpt"
  }
}
set channel [open $summary a]
puts $channel [format "%-22s %d" "overflow" $overflow]
puts $channel [format "%-22s %d" "congested gcells" $edges]
lassign [slvt_share] slvt cells
puts $channel [format "%-22s %d of %d (%.1f%%)" "SLVT cells" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $channel

write_checkpoint 7_grt
