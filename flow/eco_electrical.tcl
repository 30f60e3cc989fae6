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
# net and the clone's input nets are destroyed and routed again by an
# incremental global route and the detailed router, and the database is
# extracted again as final.tcl does.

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

# Each output pin's max_capacitance (fF) from the kit's slow LVT Liberty, by
# cell stem and pin. The kit gives the three flavours and the slow and fast
# corners the same limits (AOI21x1: 23.04 fF in each).
proc read_cap_limits {} {
  global kit
  set limits {}
  foreach file [glob $kit/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] {
    if {[string match *.gz $file]} {
      set channel [open "|gzip -dc $file"]
    } else {
      set channel [open $file]
    }
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set cell [regsub {_ASAP7_75t_(L|R|SL)$} $name ""]
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set pin $name
      } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([\d.]+)} $line -> value]} {
        dict set limits $cell/$pin $value
      }
    }
    close $channel
  }
  if {[dict size $limits] < 100} {
    error "eco_electrical: [dict size $limits] capacitance limits read from the kit's Liberty"
  }
  return $limits
}
set cap_limits [read_cap_limits]

# {pin_name limit worst_cap} of each output over cap_share of its limit
proc cap_candidates {} {
  global cap_limits cap_share block
  set found {}
  set unlisted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      set key "[regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}]/[[$iterm getMTerm] getName]"
      if {![dict exists $cap_limits $key]} {
        incr unlisted
        continue
      }
      set limit [dict get $cap_limits $key]
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        continue
      }
      set worst 0.0
      foreach scene [sta::scenes] {
        set worst [expr {max($worst, 1e15 * [$sta_net capacitance [sta::find_scene $scene] max])}]
      }
      if {$worst > $cap_share * $limit} {
        lappend found [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $limit $worst]
      }
    }
  }
  puts "eco_electrical: $unlisted outputs without a limit in the kit's Liberty"
  return $found
}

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
    # A clone halfway to the far loads, on the same inputs
    set clone [odb::dbInst_create $block $master "[$inst getName]_eco_clone_$count"]
    foreach iterm $inputs {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      dict set rerouted [[$iterm getNet] getName] [$iterm getNet]
    }
    [$clone findITerm [[$driver getMTerm] getName]] connect $new_net
    set location [list [expr {($dx + $fx) / 2}] [expr {($dy + $fy) / 2}]]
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

# Neighbours' nets are routed again only where a level asks for it
# (eco_neighbour_release): in the first attempts on R71's 12_vt, the nets of
# the clone's neighbours within 0.5 um included scan-enable nets, and the
# router then stopped on DRT-1231 at scan-enable pins 20 to 80 um away
# (u_mbank.cell_17328/SE, then u_vbank.cell_17086/SE once that net was
# released too). Pins that the router finds without access in an attempt
# of this stage (read from its log by the Makefile) are listed in the
# release file, and their nets are routed again in the next.
set margin [expr {$dbu / 2}]
set neighbours 0
set neighbour_cells [expr {[info exists eco_neighbour_release] && $eco_neighbour_release ? $new_cells : {}}]
foreach added $neighbour_cells {
  set box [$added getBBox]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst eq $added || [$other yMin] != [$box yMin] || [[$inst getMaster] isFiller] ||
        [$other xMax] + $margin < [$box xMin] || [$other xMin] - $margin > [$box xMax]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} ||
          [dict exists $rerouted [$net getName]]} {
        continue
      }
      dict set rerouted [$net getName] $net
      incr neighbours
    }
  }
}
set released 0
set release_file $results/${stage}_release.txt
if {[file exists $release_file]} {
  set channel [open $release_file]
  foreach pin [split [string trim [read $channel]] "\n"] {
    set iterm [$block findITerm $pin]
    if {$pin eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] $net
      incr released
    }
  }
  close $channel
}
puts "eco_electrical: $neighbours neighbour nets and $released released nets routed again"
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose
puts "eco_electrical: [llength $new_cells] cells added, [dict size $rerouted] nets rerouted"

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

# A stop on DRT-1231 names its pins in the log, from which the Makefile
# lists them in the release file for the next attempt (up to five).
detailed_route \
  -output_drc $results/${stage}_drc.rpt \
  -drc_report_iter_step 8 \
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

write_checkpoint $stage
write_def $results/$stage.def
write_verilog $results/$stage.v
write_verilog -include_pwr_gnd $results/${stage}_power.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

set_parasitics
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/$stage.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $results/$stage.spef
}
timing_summary $summary "extracted"
violations_by_unit $results/${stage}_units.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results/${stage}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/${stage}_hold.txt

set markers 0
if {[file exists $results/${stage}_drc.rpt]} {
  set channel [open $results/${stage}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set left [cap_candidates]
set channel [open $log a]
puts $channel "after the route: [llength $left] outputs over [expr {100 * $cap_share}]% of their limit"
foreach entry $left {
  puts $channel "  $entry"
}
close $channel
lassign [slvt_share] slvt cells
set channel [open $summary a]
puts $channel [format "%-22s %d" "cells added" [llength $new_cells]]
puts $channel [format "%-22s %d" "nets rerouted" [dict size $rerouted]]
puts $channel [format "%-22s %d" "released nets" $released]
puts $channel [format "%-22s %d" "router markers" $markers]
puts $channel [format "%-22s %d" "outputs over share" [llength $left]]
puts $channel [format "%-22s %d of %d (%.1f%%)" "SLVT cells" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $channel
