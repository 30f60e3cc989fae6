# ============================================================================
# eco_electrical.tcl : capacitance and slew repair of the routed database
# ============================================================================
#
# The Vt ECO (eco_vt.tcl, stage 12_vt) mends slew by faster drivers but can
# not mend an output over its capacitance limit whose load is wire: sign-off
# R73 read u_mbank.cell_10865/Y, an AOI21x1 whose every flavour allows 23.04
# fF, at 23.41 fF (SS) and 23.72 fF (FF), of which 21.3 fF is the wire to
# four BUFx2 inputs 20 to 25 um away. Here each output over a share of its
# limit at either corner, and each pin within a margin of the slew limit,
# has its net split: the driver is cloned where it is a single-stage
# combinational cell (the clone takes the loads farther from the driver,
# with no added stage on any path), otherwise a buffer beside the driver
# takes them. Only the new cells move. The wires of the split net, the new
# net and the clone's input nets are destroyed and given new global routes
# here; eco_route.tcl then routes them in detail with the clock tree's wires
# held, and extracts the database again as final.tcl does.

source [file dirname [info script]]/common.tcl

set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "12_vt"}]
set stage 13_eco
read_checkpoint $source_stage
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach scene [sta::scenes] {
  read_spef -corner $scene $results/$source_stage.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set summary $results/${stage}_summary.txt
timing_summary_header $summary
timing_summary $summary "routed"

set cap_share   [expr {[info exists electrical_cap_share]   ? $electrical_cap_share   : 0.97}]
set slew_limit  [expr {[info exists electrical_slew_limit]  ? $electrical_slew_limit  : 320.0}]
set slew_margin [expr {[info exists electrical_slew_margin] ? $electrical_slew_margin : 12.0}]

# ----------------------------------------------------------------------------
# Outputs near their capacitance limit
# ----------------------------------------------------------------------------

source [file dirname [info script]]/cap_limits.tcl
set cap_limits [read_cap_limits]

# Pins within slew_margin of the slew limit, as {pin limit slew}
proc slew_candidates {} {
  global results slew_limit slew_margin
  set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
  set path $results/13_eco_check.rpt
  file delete -force $path
  report_check_types -max_slew -violators -digits 4 > $path
  set_max_transition $slew_limit [current_design]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin limit actual slack]} {
      lappend found [list $pin $limit $actual]
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco_electrical: unparsed check line: $line"
    }
  }
  return $found
}

set log $results/${stage}_electrical.txt
set channel [open $log w]
puts $channel "# Outputs over [expr {100 * $cap_share}]% of their capacitance limit and pins within $slew_margin ps of the slew limit, on $source_stage's extraction (flow/eco_electrical.tcl)"
set nets {}
foreach entry [cap_candidates] {
  lassign $entry pin limit cap
  puts $channel [format "cap   %-44s limit %7.2f fF  worst %7.2f fF" $pin $limit $cap]
  set iterm [$block findITerm $pin]
  dict set nets [[$iterm getNet] getName] [$iterm getNet]
}
foreach entry [slew_candidates] {
  lassign $entry pin limit slew
  puts $channel [format "slew  %-44s limit %7.1f ps  slew %7.1f ps" $pin $limit $slew]
  set iterm [$block findITerm $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
}

# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

# The routed database keeps no global routes, which the incremental route
# needs, so they are made again first (eco_repair.tcl, RSZ-0074 in R23).
remove_fillers
global_route -allow_congestion
global_route -start_incremental

proc iterm_xy {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Two groups of loads by location (two-means from the two loads farthest
# apart); the group farther from the driver is returned first.
proc split_loads {driver loads} {
  lassign [iterm_xy $driver] dx dy
  set points {}
  foreach load $loads {
    lappend points [list $load {*}[iterm_xy $load]]
  }
  set best -1
  foreach a $points {
    foreach b $points {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $best} {
        set best $d
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups {{} {}}
    foreach point $points {
      lassign $point load x y
      set distances {}
      foreach centre $centres {
        lappend distances [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      }
      set k [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $k [concat [lindex $groups $k] [list $point]]
    }
    set centres {}
    foreach group $groups {
      if {![llength $group]} {
        lappend centres {0 0}
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  set far {}
  foreach k {0 1} {
    lassign [lindex $centres $k] cx cy
    lappend far [expr {abs($cx - $dx) + abs($cy - $dy)}]
  }
  set order [expr {[lindex $far 0] >= [lindex $far 1] ? {0 1} : {1 0}}]
  set result {}
  foreach k $order {
    lappend result [lmap point [lindex $groups $k] {lindex $point 0}] [lindex $centres $k]
  }
  return $result
}

set new_cells {}
set rerouted {}
set count 0
dict for {name net} $nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    puts $channel "net $name: [llength $loads] loads, left"
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  lassign [split_loads $driver $loads] far far_centre near near_centre
  if {![llength $far] || ![llength $near]} {
    puts $channel "net $name: loads in one group, left"
    continue
  }
  incr count
  set new_net [odb::dbNet_create $block "${name}_eco_split_$count"]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  lassign [iterm_xy $driver] dx dy
  lassign $far_centre fx fy
  if {![$master isSequential] && [llength [lsearch -all -inline [lmap i [$inst getITerms] {$i isOutputSignal}] 1]] == 1} {
    # A clone at the far loads' centre, on the same inputs. A clone halfway
    # to them (R88) was legalized against a held net's wires and left a short
    # at its site, and R89 and R90, which released the nets there, did not
    # converge. At the loads (R100) its three input nets run 26 um through
    # the held wiring instead, and the route stood at 64 markers from its
    # eighth iteration on and was stopped: neither placement converges.
    set clone [odb::dbInst_create $block $master "[$inst getName]_eco_clone_$count"]
    foreach iterm $inputs {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      dict set rerouted [[$iterm getNet] getName] [$iterm getNet]
    }
    [$clone findITerm [[$driver getMTerm] getName]] connect $new_net
    set location [list $fx $fy]
    set kind "clone [$clone getName] ([$master getName])"
    set added $clone
  } else {
    set added [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] "${name}_eco_buffer_$count"]
    [$added findITerm A] connect $net
    [$added findITerm Y] connect $new_net
    set location [list $dx $dy]
    set kind "buffer [$added getName]"
  }
  $added setLocation [expr {int([lindex $location 0] * $dbu)}] [expr {int([lindex $location 1] * $dbu)}]
  $added setPlacementStatus PLACED
  foreach load $far {
    $load disconnect
    $load connect $new_net
  }
  lappend new_cells $added
  dict set rerouted $name $net
  dict set rerouted [$new_net getName] $new_net
  puts $channel [format "net %s: %s takes %d of %d loads (far group at %.1f, %.1f um; driver at %.1f, %.1f um)" \
    $name $kind [llength $far] [expr {[llength $far] + [llength $near]}] $fx $fy $dx $dy]
}
close $channel
connect_supplies

# Only the new cells move: the others are locked around the legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of the split net, the new net and the clone's input nets are
# destroyed here, and routed by eco_route.tcl with the clock tree's wires
# held as special wiring. R78 routed them in this session instead, and the
# router's repair passes rerouted a held-free clock net of the matrix bank
# (clkbuf_0_u_mbank.g_element[16].element_clk, 18.4 to 31.3 fF, its leaf
# buffer 30.9 ps later), which took hold at FF to -26.6 ps. A stop on
# DRT-1231 is handled there (eco_scratch.tcl releases nets near the pin).
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose
puts "eco_electrical: [llength $new_cells] cells added, [dict size $rerouted] nets rerouted"

set repair_summary $results/${stage}_repair_summary.txt
file copy -force $summary $repair_summary
set channel [open $repair_summary a]
puts $channel [format "%-22s %d" "changed cells" [llength $new_cells]]
puts $channel [format "%-22s %d" "rerouted nets" [dict size $rerouted]]
close $channel

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# The route reads the DEF and the guides (eco_route.tcl). A new checkpoint
# starts with no released nets. Each new cell's box, 1 um wider on every
# side, is listed so that the route releases the held nets whose wires run
# over it (R88 ended with a short at the clone against such a net).
write_checkpoint ${stage}_repair
file delete -force $results/${stage}_release.txt
set channel [open $results/${stage}_boxes.txt w]
foreach added $new_cells {
  set box [$added getBBox]
  puts $channel "[expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]"
}
close $channel
write_def $results/${stage}_repair.def
write_guides $results/${stage}_repair.guide
