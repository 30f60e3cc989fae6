# ============================================================================
# eco_repair.tcl : setup and hold repair of the routed database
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

set summary $results/12_eco_repair_summary.txt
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

# The clock tree is left as routed. Sign-off passed the tile's clock slew
# (53.6 ps at the typical corner against 60 ps, run R38), and upsizing a
# leaf driver of the ungated registers three steps, to BUFx24, loaded its
# parent and moved half the tree: after it the scheduler's select register
# was clocked 164 ps after its capture flops (run R37).

# Slew is repaired with a margin, since sign-off's slow corner read up to
# 0.374 ns where the flow had read under the 0.32 ns limit (run R19).
# Five routed ECOs whose repair also buffered and cloned (R37, R43, R46,
# R49) read 190 to 240 ps worse after routing than the repair had: the new
# fan-out buffers' nets were judged on global-route estimates, and came back
# with up to 54.6 fF where R32's nets had 31.1 fF (R49). Where a level sets
# eco_sizing_only, setup is repaired by resizing and Vt alone, so that every
# net keeps its extracted parasitics, and only hold repair adds cells. On
# R32's extraction that took setup from -75.8 to -9.0 ps (probe R54).
if {[info exists eco_sizing_only] && $eco_sizing_only} {
  repair_timing -setup -repair_tns 100 -max_passes $repair_passes \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
} else {
  repair_design -slew_margin 15
  repair_timing -setup -repair_tns 100 -max_passes $repair_passes
}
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
# Neighbours of the changed cells get new access points, and a net of theirs
# that keeps its old wire may then end on a point that no longer exists
# (DRT-1231 on u_mbank.cell_17959/SE in run R24). The nets of the cells within
# 0.5 um in the same row are rerouted as well: with 2 um and the rows above
# and below, 10,551 more nets were rerouted and the router still met
# DRT-1231 (run R31).
set margin [expr {[[ord::get_db_tech] getLefUnits] / 2}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set changed_names {}
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  foreach {y members} $rows {
    if {$y != [$box yMin]} {
      continue
    }
    foreach other $members {
      set other_box [$other getBBox]
      if {[$other_box xMax] + $margin >= [$box xMin] && [$other_box xMin] - $margin <= [$box xMax]
          && ![dict exists $changed_names [$other getName]]} {
        dict set neighbours [$other getName] $other
      }
    }
  }
}
proc reroute_net {net} {
  upvar rerouted rerouted
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
    return 0
  }
  # Clock wires stay. Rerouted with their neighbours in runs R37 and R43,
  # the tree's upper nets came back with up to twice their capacitance
  # (clknet_0_core_clk_regs 14.1 to 30.7 fF), the scheduler's select
  # register was clocked 170 ps after its capture flops, and setup read
  # -268.7 ps where the routed tile had read -75.8 ps. A pin left without
  # access by a kept clock wire is released in eco_route.tcl (DRT-1231).
  if {[$net getSigType] eq "CLOCK"} {
    return 0
  }
  dict set rerouted [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  return 1
}
set neighbour_nets 0
foreach {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr neighbour_nets [reroute_net [$iterm getNet]]
  }
}
puts "eco: [dict size $neighbours] neighbours, $neighbour_nets more nets rerouted"

global_route -end_incremental -verbose
puts "eco: [llength $changed] cells changed, [dict size $rerouted] nets rerouted"

timing_summary $summary "repaired"
set channel [open $summary a]
puts $channel [format "%-22s %d" "changed cells" [llength $changed]]
puts $channel [format "%-22s %d" "rerouted nets" [dict size $rerouted]]
close $channel

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# The routing step reads the DEF and the guides, since its router runs on
# a design read from DEF. A new checkpoint starts with no released nets.
write_checkpoint 12_eco_repair
file delete -force $results/12_eco_release.txt
write_def $results/12_eco_repair.def
write_guides $results/12_eco_repair.guide
