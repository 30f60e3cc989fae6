# ============================================================================
# eco.tcl : incremental setup and hold repair on the routed database
# ============================================================================

source [file dirname [info script]]/common.tcl

read_checkpoint 9_final
set ::clock_tree_built 1
read_constraints
set_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach scene [sta::scenes] {
  read_spef -corner $scene $results/9_final.spef
}
set block [ord::get_db_block]

set summary $results/12_eco_summary.txt
timing_summary_header $summary
timing_summary $summary "routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each instance's master before the repair, so that new and resized cells
# can be told from the rest.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The routed database keeps no global routes, which incremental repair
# builds its trees from (RSZ-0074 in run R23), so they are made again first.
remove_fillers
global_route -allow_congestion
global_route -start_incremental
set_dont_use [get_lib_cells $dont_use_cells]
repair_design
repair_timing -setup -repair_tns 100 -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
puts "SLVT cells returned to LVT: [limit_slvt_share]"
connect_supplies

# Only new and resized cells may move: the others are locked around the
# legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![[$inst getMaster] isFiller]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a changed cell are rerouted.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
global_route -end_incremental -verbose
puts "eco: [llength $changed] cells changed, [dict size $rerouted] nets rerouted"

detailed_route \
  -output_drc $results/12_eco_drc.rpt \
  -verbose 1
set fillers {}
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend fillers [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose
check_supplies

write_checkpoint 12_eco
write_def $results/12_eco.def
write_verilog $results/12_eco.v

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------

foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/12_eco.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $results/12_eco.spef
}
timing_summary $summary "after eco"

set markers 0
if {[file exists $results/12_eco_drc.rpt]} {
  set channel [open $results/12_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set channel [open $summary a]
puts $channel [format "%-22s %d" "changed cells" [llength $changed]]
puts $channel [format "%-22s %d" "rerouted nets" [dict size $rerouted]]
puts $channel [format "%-22s %d" "router markers" $markers]
close $channel
report_checks -path_delay max -group_path_count 10 -digits 1 > $results/12_eco_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/12_eco_hold.txt
