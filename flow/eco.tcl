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

# The clock tree is left as routed. Sign-off passed the tile's clock slew
# (53.6 ps at the typical corner against 60 ps, run R38), and upsizing a
# leaf driver of the ungated registers three steps, to BUFx24, loaded its
# parent and moved half the tree: after it the scheduler's select register
# was clocked 164 ps after its capture flops (run R37).

# Slew is repaired with a margin, since sign-off's slow corner read up to
# 0.374 ns where the flow had read under the 0.32 ns limit (run R19).
repair_design -slew_margin 15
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
  # access by a kept clock wire is handled below (DRT-1231).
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

# A pin that still has no access point stops the router with DRT-1231.
# Destroying the wire of that pin's net alone did not help: the same pin
# (u_mbank.cell_16634/SE) stopped the router again and again in runs R39
# and R40, since the kept wires of other nets cover its access points. So
# the wires of every net on the cells around the pin's cell are destroyed,
# within 2 um at the first stop and 2 um more at each stop on the same pin
# (of the clock nets only the leaves), and the router runs again, at most
# five times.
# A clock net is a leaf when it drives registers only: no clock buffer,
# inverter or gate hangs on it. Only leaves near a stopped pin are rerouted.
proc leaf_clock {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
proc reroute_around {inst reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set margin [expr {round($reach * $dbu)}]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set nets 0
  set cells 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
      continue
    }
    if {[[$other getMaster] isFiller] || [[$other getMaster] isBlock]} {
      continue
    }
    incr cells
    foreach iterm [$other getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ([$net getSigType] eq "CLOCK" && ![leaf_clock $net])} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr nets
      }
    }
  }
  return [list $cells $nets]
}
set stops {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $results/12_eco_drc.rpt -verbose 1} message]} {
    break
  }
  # The error's text names only its number; the pin is read from the log.
  flush stdout
  set text $message
  if {[file exists $results/logs/12_eco.log]} {
    set channel [open $results/logs/12_eco.log]
    set text [read $channel]
    close $channel
  }
  set found [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text]
  if {$attempt >= 5 || ![string match *DRT-1231* $message] || ![llength $found]} {
    error "eco: detailed route stopped: $message"
  }
  lassign [lrange $found end-2 end] -> inst_name pin_name
  dict incr stops $inst_name/$pin_name
  set reach [expr {2.0 * [dict get $stops $inst_name/$pin_name]}]
  lassign [reroute_around [$block findInst $inst_name] $reach] cells nets
  puts "eco: DRT-1231 on $inst_name/$pin_name, wires of $nets nets on $cells cells within $reach um destroyed, attempt [expr {$attempt + 1}]"
}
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
