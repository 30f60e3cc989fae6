# ============================================================================
# place.tcl : global placement, scan chains, detailed placement
# ============================================================================

source [file dirname [info script]]/common.tcl

read_checkpoint 4_pdn
read_constraints
set_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -density $place_density

# Soft blockages (the top's channels between tiles) keep the placer's
# density out, yet it still put registers there: the accumulator's input
# registers and a clone of their clock gate at the mouth of a west channel,
# the reset synchronizers at another, 120 um from the logic that they feed
# (run R41). Global placement also leaves cells over the tiles, which
# legalization then puts in the nearest channel: in R53 and R58 accumulator
# adder cells stood 6 to 40 um from the die's west edge in the snapshot
# channel, 120 um from the rest of their adder. Every cell in a soft
# blockage or over a tile moves to the box's inner edge, the one away from
# the die's boundary; legalization spreads them from there. Port buffers
# and repeaters, placed after this, may still be legalized in a channel.
set evacuated 0
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend boxes [$blockage getBBox]
  }
}
if {[info exists insertion_macros]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $insertion_macros} {
      lappend boxes [$inst getBBox]
    }
  }
}
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend cells $inst
  }
}
# The cells land past the spine channel, which the tiles' pins escape
# through, spread over evacuation_spread um by how deep they lay in the
# box: piled at the channel's edge, R60's 617 cells were legalized into
# the snapshot channel's mouth, where global routing needed 44 extra
# iterations and its detours read -1,539.7 ps.
set margin [expr {[info exists spine_channel] ? $spine_channel + 1.0 : 1.0}]
set spread [expr {[info exists evacuation_spread] ? $evacuation_spread : 0.0}]
foreach box $boxes {
  # The inner edge is the one farther from the die's boundary.
  set to_west [expr {([$box xMin] - [$die xMin]) > ([$die xMax] - [$box xMax])}]
  set width [expr {double([$box xMax] - [$box xMin])}]
  foreach inst $cells {
    set inst_box [$inst getBBox]
    set cx [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set cy [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
      if {$to_west} {
        set depth [expr {($cx - [$box xMin]) / $width}]
        set x [expr {round([$box xMin] - ($margin + 1.0 + $depth * $spread) * $dbu)}]
      } else {
        set depth [expr {([$box xMax] - $cx) / $width}]
        set x [expr {round([$box xMax] + ($margin + $depth * $spread) * $dbu)}]
      }
      $inst setLocation $x [$inst_box yMin]
      incr evacuated
    }
  }
}
puts "place: $evacuated cells moved out of soft blockages and off the tiles"

# ----------------------------------------------------------------------------
# Link stages
# ----------------------------------------------------------------------------

# Each row's link stage stands in the spine beside its two tiles' link pins,
# so that the spine wire lies ahead of the stage and only a short run to the
# tiles after it. Without it R64 read -72.9 ps on 450 ps of spine wire ahead
# of the tiles' 500 ps input budget. Global placement with a region for each
# stage diverged (GPL-0304, R69's first placement), so the stage's cells
# are spread over their box after it, clear of the SRAMs, and legalized
# with the rest.
if {[info exists link_stages]} {
  foreach {prefix west east} $link_stages {
    set low 1e12
    set high -1e12
    foreach tile [list $west $east] {
      foreach iterm [[$block findInst $tile] getITerms] {
        if {[string match mx_* [[$iterm getMTerm] getName]]} {
          set box [$iterm getBBox]
          set low [expr {min($low, [$box yMin])}]
          set high [expr {max($high, [$box yMax])}]
        }
      }
    }
    set height [expr {round($link_stage_height * $dbu)}]
    set y1 [expr {($low + $high - $height) / 2}]
    set x1 [expr {[[[$block findInst $west] getBBox] xMax] + round(($spine_channel + 1.0) * $dbu)}]
    set x2 [expr {[[[$block findInst $east] getBBox] xMin] - round(($spine_channel + 1.0) * $dbu)}]
    # An SRAM column at the spine's edge narrows the box, and a row of SRAMs
    # across the spine pushes it north.
    set halo [expr {round($sram_halo * $dbu)}]
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getInsts]] {
      set master [$inst getMaster]
      if {![$master isBlock] || [$master getName] in $insertion_macros} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] >= $y1 + $height || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
        continue
      }
      set middle [expr {($x1 + $x2) / 2}]
      if {[$box xMax] < $middle} {
        set x1 [expr {[$box xMax] + $halo}]
      } elseif {[$box xMin] > $middle} {
        set x2 [expr {[$box xMin] - $halo}]
      } else {
        set y1 [expr {[$box yMax] + $halo}]
      }
    }
    set members {}
    foreach inst [$block getInsts] {
      if {[string match $prefix.* [$inst getName]]} {
        lappend members $inst
      }
    }
    if {![llength $members]} {
      error "link stage $prefix has no cells"
    }
    set columns [expr {int(ceil(sqrt([llength $members] * double($x2 - $x1) / $height)))}]
    set rows [expr {int(ceil([llength $members] / double($columns)))}]
    set k 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
      set x [expr {$x1 + ($k % $columns) * ($x2 - $x1) / $columns}]
      set y [expr {$y1 + ($k / $columns) * $height / $rows}]
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      incr k
    }
    puts [format "place: %s, %d cells spread over %.1f to %.1f x %.1f to %.1f um" $prefix $k \
      [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {($y1 + $height) / double($dbu)}]]
  }
}

# Spine-to-strip nets get relays in the spine channel (strip_relay.tcl)
if {[info exists strip_relay_cell]} {
  source [file dirname [info script]]/strip_relay.tcl
  puts "place: [strip_relays $results/5_place_relays.txt] nets relayed to the strips"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The clock port behind a register's clock pin, through clock gates and
# buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $domain]} {
      error "[$inst getName] is clocked from '$domain', which has no scan chains"
    }
    dict lappend flops $domain $inst
    dict set domain_of $inst $domain
  }
}

# A synchronizer's first stage takes D straight from a register of another
# domain or from an asynchronous input, and must not end a chain.
proc first_stage {inst} {
  global domain_of async_inputs
  set net [[$inst findITerm D] getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $async_inputs} {
      return 1
    }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  return [expr {[dict exists $domain_of $source] &&
                [dict get $domain_of $source] ne [dict get $domain_of $inst]}]
}

# Each domain's flops are cut into bands of equal count from south to north,
# one chain a band, and each band is walked in rows of about 3 um, west to
# east and back. A band has an even number of rows, so that its chain starts
# and ends at its west side, where the scan ports are: run R09 missed by
# 96 ps on a chain that ended at the east side of the spine.
set row_height 3.0
set dbu [$block getDbUnitsPerMicron]
set report [open $results/scan_chains.txt w]
puts $report [format "%-8s %-10s %-16s %-16s %8s" chain domain scan_in scan_out flops]
dict for {domain count} $scan_chains {
  lassign [dict get $scan_ports $domain] in_port out_port first
  set members {}
  foreach inst [dict get $flops $domain] {
    lassign [$inst getLocation] x y
    lappend members [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
  }
  set members [lsort -real -index 1 $members]
  set total [llength $members]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    if {[llength $band] > $max_chain_length} {
      error "chain $chain of $domain holds [llength $band] flops, over $max_chain_length"
    }
    set bottom [lindex $band 0 1]
    set span [expr {[lindex $band end 1] - $bottom}]
    set row_count [expr {max(2, 2 * int(round($span / (2 * $row_height))))}]
    set band_row_height [expr {max($span, 1e-3) / $row_count}]
    set rows {}
    foreach member $band {
      set row [expr {min($row_count - 1, int(([lindex $member 1] - $bottom) / $band_row_height))}]
      dict lappend rows $row $member
    }
    set order {}
    foreach row [lsort -integer [dict keys $rows]] {
      if {$row % 2 == 0} {
        lappend order {*}[lsort -real -index 0 [dict get $rows $row]]
      } else {
        lappend order {*}[lsort -real -decreasing -index 0 [dict get $rows $row]]
      }
    }
    set order [lmap member $order {lindex $member 2}]

    # Flops behind one clock gate are kept together, in walk order, and the
    # groups follow the walk by their mean position. Mixed chains put half
    # the tile's hops across gates, and the first tree of run R10 missed
    # hold on 3,901 endpoints, most of them SI pins.
    set groups {}
    set index 0
    foreach inst $order {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
      incr index
    }
    set ranked {}
    dict for {clock_net group} $groups {
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / double([llength $group])}]
      lappend ranked [list $mean [lmap entry $group {lindex $entry 1}]]
    }
    set order {}
    foreach group [lsort -real -index 0 $ranked] {
      lappend order {*}[lindex $group 1]
    }

    # The flops nearest the chain's scan ports open and close it, so that
    # the port paths stay short. A tile's scan ports are timed in the
    # functional mode through the top, where run R11 missed by 113 ps at a
    # tile's scan_in.
    set index [expr {$first + $chain}]
    foreach {port position} [list $in_port 0 $out_port end] {
      set box [[lindex [[$block findBTerm "$port\[$index\]"] getBPins] 0] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest ""
      set best 1e30
      foreach inst $order {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best && ($position ne "end" || ![first_stage $inst])} {
          set best $distance
          set nearest $inst
        }
      }
      set order [lsearch -all -inline -exact -not $order $nearest]
      if {$position eq "end"} {
        lappend order $nearest
      } else {
        set order [linsert $order 0 $nearest]
      }
    }

    # Move a first stage away from the end of the chain.
    set last [expr {[llength $order] - 1}]
    for {set k $last} {$k >= 0 && [first_stage [lindex $order $last]]} {incr k -1} {
      if {![first_stage [lindex $order $k]]} {
        set swap [lindex $order $k]
        lset order $k [lindex $order $last]
        lset order $last $swap
      }
    }
    if {[first_stage [lindex $order $last]]} {
      error "chain $chain of $domain can only end on a synchronizer's first stage"
    }

    # Stitch: scan input, each QN to the next SI, last QN to the scan output.
    set in_bterm [$block findBTerm "$in_port\[$index\]"]
    set out_bterm [$block findBTerm "$out_port\[$index\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      error "no scan port pair $in_port\[$index\] and $out_port\[$index\]"
    }
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_port\[$index\]"]
      $in_bterm connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set old [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set tie [driver_of $old]
      if {$tie ne "NULL" && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$tie getInst]
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    puts $report [format "%-8d %-10s %-16s %-16s %8d" $chain $domain "$in_port\[$index\]" "$out_port\[$index\]" [llength $order]]
  }
}
close $report

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# A root gate moves to the row beside the clock pin, so that the gated
# tree and the free branch part where the clock enters.
foreach name $root_gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "root clock gate $name not found"
  }
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$pin_box xMax], [$core xMin]) + 2 * $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $inst setLocation $x $y
}

# ----------------------------------------------------------------------------
# Electrical and timing repair at the slow corner
# ----------------------------------------------------------------------------

set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement

# Every port that switches gets its own buffer, so a long port wire is
# repaired like any other net.
buffer_ports
repair_design -max_wire_length $max_wire_length
connect_supplies
legalize
estimate_parasitics -placement

set summary $results/5_place_summary.txt
timing_summary_header $summary
timing_summary $summary "global placement"
violations_by_unit $results/5_place_units_before.txt

# LVT first, then SLVT where LVT is not enough, within the share cap. RVT
# stays allowed for resizing.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -repair_tns $repair_tns -max_passes $repair_passes
timing_summary $summary "repair, LVT and RVT"

unset_dont_use $slvt_cells
set_dont_use [get_lib_cells $dont_use_cells]
repair_timing -setup -repair_tns $repair_tns -max_passes $repair_passes
timing_summary $summary "repair, with SLVT"
puts "SLVT cells returned to LVT: [limit_slvt_share]"
connect_supplies

legalize
check_placement -verbose
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints $results/5_place_check_setup.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results/5_place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/5_place_hold.txt
timing_summary $summary "detailed placement"
violations_by_unit $results/5_place_units.txt
lassign [slvt_share] slvt cells
set channel [open $summary a]
puts $channel [format "%-22s %d of %d (%.1f%%)" "SLVT cells" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $channel

write_checkpoint 5_place
write_verilog $results/5_place.v
