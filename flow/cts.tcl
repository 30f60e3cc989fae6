# ============================================================================
# cts.tcl : clock trees, then hold repair at both corners
# ============================================================================

source [file dirname [info script]]/common.tcl

read_checkpoint 5_place
read_constraints
set_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# The platform's clock wire estimate (51 ohm/um) is far above M5's, on
# which the trunks run.
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would put SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the net here and join
# the register tree's nearest leaf buffer afterwards.
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $register_tree_macros} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  lappend detached $iterm [$iterm getNet]
  $iterm disconnect
}

# Tile clock pins leave the net as well. Left on it, they made the tree
# builder clock every register branch late by the tiles' insertion delay
# through chains of up to 16 delay buffers, unevenly, so that the registers
# spread over 824 to 1,074 ps and an SRAM gate was clocked at 447 ps (run
# R22). The tiles get a tree of their own after the registers' one.
if {![info exists insertion_macros]} {
  set insertion_macros {}
}
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $insertion_macros} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  lappend tile_pins $iterm [$iterm getNet]
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set_dont_use [get_lib_cells $dont_use_cells]
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# Each detached pin joins the leaf net whose driver lies nearest to it.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          set buffered 1
        }
      }
    }
    if {!$buffered} {
      lappend leaves $net
    }
  }
  return $leaves
}
foreach {iterm net} $detached {
  set x [[$iterm getBBox] xMin]
  set y [[$iterm getBBox] yMin]
  set best ""
  set best_distance 1e30
  foreach leaf [leaf_nets $net] {
    set driver ""
    foreach candidate [$leaf getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    # Leaves that drive a tile belong to the macro tree, which runs the
    # tiles' insertion delay ahead of the registers (an SRAM there was
    # clocked at 430 ps against the registers' 1,004 ps in run R20).
    set registers 0
    foreach candidate [$leaf getITerms] {
      set master [[$candidate getInst] getMaster]
      if {[$master isBlock]} {
        set registers -1
        break
      }
      if {[string match SDF* [$master getName]]} {
        incr registers
      }
    }
    if {$driver eq "" || $registers <= 0} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $net
  }
  $iterm connect $best
}

# The tile pins join the register tree's root net through a tree of their
# own.
set sta_pins {}
if {[llength $tile_pins]} {
  # The register tree's root buffer and the net that feeds it
  set root [$block findInst clkbuf_0_clk]
  if {$root eq "NULL"} {
    error "no register tree root clkbuf_0_clk"
  }
  set root_net [[$root findITerm A] getNet]
  set root_box [$root getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set root_location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]

  foreach {iterm net} $tile_pins {
    $iterm connect $root_net
    lappend sta_pins [get_pins [[$iterm getInst] getName]/$macro_clock_pin]
  }
  # A binary tree of clock buffers on the spine's axis, built from the
  # tile pins upwards: one buffer for each pair of pins at nearly the same
  # height (a west and an east tile), one for each pair of those, and a
  # root. A second run of the tree builder here stopped with CTS-0065.
  set level {}
  set xs {}
  foreach pin $sta_pins {
    set box [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm $macro_clock_pin] getBBox]
    lappend level [list $pin [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    lappend xs [expr {[$box xMin] / double($dbu)}]
  }
  set x_axis [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set depth 0
  set count 0
  while {[llength $level] > 1} {
    set level [lsort -real -index 2 $level]
    set next {}
    for {set k 0} {$k < [llength $level]} {incr k 2} {
      set group [lrange $level $k [expr {$k + 1}]]
      set y 0.0
      set loads {}
      foreach member $group {
        lappend loads [lindex $member 0]
        set y [expr {$y + [lindex $member 2]}]
      }
      set y [expr {$y / [llength $group]}]
      set name clk_tiles_${depth}_$count
      insert_buffer -buffer_cell $clock_buffer -load_pins $loads \
        -buffer_name $name -net_name $name -location [list $x_axis $y]
      incr count
      # The buffer's name may have a number appended: it is found as the
      # driver of its loads.
      set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]
      set buffer [get_full_name [get_cells -of_objects $driver]]
      lappend next [list [get_pins $buffer/A] $x_axis $y]
    }
    set level $next
    incr depth
  }
  set tiles_root_pin [lindex $level 0 0]
}

connect_supplies
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair at the slow and fast corners
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival, so the SDC is
# read again with the tree in place.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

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

# ----------------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------------

# The tiles' registers are clocked at the tile pin plus the tile's own
# insertion delay (its view's max_clock_tree_path at the slow corner). The
# tile pins get a tree of their own from the register tree's root net, and
# whichever side is early is delayed: the tile pins each by a chain of clock
# buffers, or the whole register tree by one chain at its root, until the
# tiles' registers meet the top registers' mean.
proc view_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path in $lib_file"
  }
  return [expr {$value * 1e-12}]
}

proc pin_arrival {pin scene} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  return [dict get $found clk $scene]
}

proc slow_scene {means} {
  set scene [lindex [dict keys $means] 0]
  foreach key [dict keys $means] {
    if {[string match slow* $key]} {
      set scene $key
    }
  }
  return $scene
}

if {[llength $tile_pins]} {
  set insertion [view_insertion [string map {CORNER SS} [lindex $macro_libs 0]]]
  lassign [::clock_arrival::measure clk] name pins means
  set scene [slow_scene $means]
  set target [expr {[dict get $means $scene] - $insertion}]

  set channel [open $results/6_cts_macro_clock.txt w]
  puts $channel [format "%-22s %10.1f" "register mean (ps)" [expr {1e12 * [dict get $means $scene]}]]
  puts $channel [format "%-22s %10.1f" "tile insertion (ps)" [expr {1e12 * $insertion}]]
  puts $channel [format "%-22s %10.1f" "tile pin target (ps)" [expr {1e12 * $target}]]

  # Tile pins later on average than the target: every branch of the root
  # net but the tiles' (the tree builder's register tree and its tree of
  # clock gates) is delayed by one chain, a buffer at a time, measured after
  # each, until the gap is under 12 ps (a stage is about 24 ps).
  proc tile_mean {pins scene} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [pin_arrival $pin $scene]}]
    }
    return [expr {$sum / [llength $pins]}]
  }
  set root_buffers 0
  set tiles_at [tile_mean $sta_pins $scene]
  puts $channel [format "%-22s %10.1f" "tile pin mean (ps)" [expr {1e12 * $tiles_at}]]
  if {$tiles_at > $target + 12e-12} {
    set root_pin {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $tiles_root_pin] -filter "direction==input"] {
      if {[get_full_name $pin] ne [get_full_name $tiles_root_pin]} {
        lappend root_pin $pin
      }
    }
    puts "register tree root loads: [lmap pin $root_pin {get_full_name $pin}]"
    while {$root_buffers < 40 && $tiles_at > $target + 12e-12} {
      insert_buffer -buffer_cell $clock_buffer -load_pins $root_pin \
        -buffer_name clk_regs_delay_$root_buffers -net_name clk_regs_delay_$root_buffers -location $root_location
      incr root_buffers
      lassign [::clock_arrival::measure clk] name pins means
      set target [expr {[dict get $means $scene] - $insertion}]
      set tiles_at [tile_mean $sta_pins $scene]
    }
    detailed_placement
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name pins means
    set target [expr {[dict get $means $scene] - $insertion}]
  }
  puts $channel [format "%-22s %10d" "register root buffers" $root_buffers]
  puts $channel [format "%-22s %10.1f" "register mean (ps)" [expr {1e12 * [dict get $means $scene]}]]
  puts $channel [format "%-22s %10.1f" "tile pin target (ps)" [expr {1e12 * $target}]]

  # Tile pins earlier than the target each get a chain of their own. One
  # buffer measures a stage's delay, and the rest follow unmeasured.
  puts $channel [format "%-12s %12s %12s %8s" instance "before (ps)" "after (ps)" buffers]
  foreach pin $sta_pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    set box [[[$block findInst $name] findITerm $macro_clock_pin] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set before [pin_arrival $pin $scene]
    set count 0
    if {$before < $target - 10e-12} {
      insert_buffer -buffer_cell $clock_buffer -load_pins [list $pin] \
        -buffer_name ${name}_clock_delay_0 -net_name ${name}_clock_delay_0 -location $location
      set count 1
      set step [expr {[pin_arrival $pin $scene] - $before}]
      if {$step > 1e-12} {
        set more [expr {min(24, int(round(($target - $before) / $step)) - 1)}]
        for {set k 0} {$k < $more} {incr k} {
          insert_buffer -buffer_cell $clock_buffer -load_pins [list $pin] \
            -buffer_name ${name}_clock_delay_$count -net_name ${name}_clock_delay_$count -location $location
          incr count
        }
      }
    }
    puts $channel [format "%-12s %12.1f %12.1f %8d" $name [expr {1e12 * $before}] \
      [expr {1e12 * [pin_arrival $pin $scene]}] $count]
  }
  close $channel
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Ungated registers on port paths
# ----------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 5% of the period of the
# registers' mean arrival, at every corner. The sample-bus valid flops run on
# the free clock and sit at the strips' outer corners, 200 um from the tree,
# which reached them over repeated wire up to 184 ps after the mean (run
# R41); moving them up that branch made them later still (run R42). A level
# that sets port_register_window (ps) gives each ungated port register that
# is later than the mean by more than that a branch of its own: its clock
# pin joins the clock input of the nearest clock gate, whose gated registers
# the tree has balanced, and clock buffers are added at the register, one at
# a time and measured, until it reaches the mean. The wires and buffers that
# fed it alone are removed.
proc ungated {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver "NULL"
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}
proc remove_dangling {net} {
  # A net left without loads loses its driving buffer, and so on upwards.
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set source "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [$other getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} {
      return
    }
    set next [[$source findITerm A] getNet]
    odb::dbInst_destroy $source
    odb::dbNet_destroy $net
    set net $next
  }
}
if {[info exists port_register_window]} {
  set dbu [$block getDbUnitsPerMicron]
  source [file dirname [info script]]/port_paths.tcl
  set port_registers [port_path_registers]
  set window [expr {$port_register_window * 1e-12}]
  lassign [::clock_arrival::measure clk] name pins means
  set scene [slow_scene $means]
  # Gates of the core clock only: a ring gate's input carries ring_clk.
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        ![catch {pin_arrival [get_pins [$inst getName]/CLK] $scene}]} {
      lappend gates $inst
    }
  }
  set late {}
  dict for {pin corners} $pins {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_registers $inst]} {
      continue
    }
    set offset [expr {[dict get $corners $scene] - [dict get $means $scene]}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$offset > $window && [ungated $iterm]} {
      lappend late $pin $iterm $offset
    }
  }
  set channel [open $results/6_cts_port_branches.txt w]
  puts $channel [format "%-44s %-44s %10s %10s %8s" register "clock gate" "before (ps)" "after (ps)" buffers]
  foreach {pin iterm offset} $late {
    lassign [[$iterm getInst] getLocation] x y
    set nearest "NULL"
    set best 1e30
    foreach gate $gates {
      lassign [$gate getLocation] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $gate
      }
    }
    if {$nearest eq "NULL"} {
      continue
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [[$nearest findITerm CLK] getNet]
    remove_dangling $old
    estimate_parasitics -placement
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set name [get_full_name [get_cells -of_objects $pin]]
    regsub -all {[^A-Za-z0-9_]} $name _ tag
    set count 0
    set mean [dict get $means $scene]
    while {$count < 12 && [pin_arrival $pin $scene] < $mean - 10e-12} {
      insert_buffer -buffer_cell $clock_buffer -load_pins [list $pin] \
        -buffer_name port_branch_${count}_$tag -net_name port_branch_${count}_$tag -location $location
      incr count
      estimate_parasitics -placement
    }
    puts $channel [format "%-44s %-44s %10.1f %10.1f %8d" $name [$nearest getName] [expr {1e12 * $offset}] \
      [expr {1e12 * ([pin_arrival $pin $scene] - $mean)}] $count]
  }
  close $channel
  detailed_placement
  estimate_parasitics -placement
}

# Each clock gate's arrival and the spread of the registers behind it, at
# the slow corner, before any repair.
proc gate_report {file} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure clk] name pins means
  set scene [slow_scene $means]
  set channel [open $file w]
  puts $channel [format "%-52s %10s %8s %10s %10s" gate "CLK (ps)" sinks "min (ps)" "max (ps)"]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set found [::clock_arrival::at_vertex [lindex [[get_pins $name/CLK] vertices] 0] rise]
    if {![dict exists $found clk $scene]} {
      continue
    }
    set arrival [dict get $found clk $scene]
    set pending [list [[$inst findITerm GCLK] getNet]]
    set times {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          lappend pending [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
          set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
          if {[dict exists $at clk $scene]} {
            lappend times [dict get $at clk $scene]
          }
        }
      }
    }
    if {[llength $times]} {
      puts $channel [format "%-52s %10.1f %8d %10.1f %10.1f" $name [expr {1e12 * $arrival}] [llength $times] \
        [expr {1e12 * [tcl::mathfunc::min {*}$times]}] [expr {1e12 * [tcl::mathfunc::max {*}$times]}]]
    } else {
      puts $channel [format "%-52s %10.1f %8d" $name [expr {1e12 * $arrival}] 0]
    }
  }
  close $channel
}
gate_report $results/6_cts_gates.txt
write_checkpoint 6_cts_tree
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $results/6_cts_tree_hold.txt

set summary $results/6_cts_summary.txt
timing_summary_header $summary
timing_summary $summary "clock tree"

if {$late_setup_repair} {
  repair_timing -setup -repair_tns $repair_tns -max_passes $repair_passes
}
timing_summary $summary "setup repair"
# A repair that runs out of buffers keeps those it has placed, and the
# remaining misses stand in the summary.
if {![info exists hold_repair] || $hold_repair} {
  repair_hold
}
timing_summary $summary "hold repair"
puts "SLVT cells returned to LVT: [limit_slvt_share]"
connect_supplies

legalize
check_placement -verbose
check_supplies
estimate_parasitics -placement
timing_summary $summary "detailed placement"
violations_by_unit $results/6_cts_units.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results/6_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/6_cts_hold.txt

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

report_clock_skew -setup -digits 1 > $results/6_cts_skew.txt
set channel [open $results/6_cts_clock.txt w]
puts $channel [format "%-10s %-6s %8s %10s %10s %10s %10s" clock corner sinks "min (ps)" "mean (ps)" "max (ps)" "spread (ps)"]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin by_corner} $pins {
    dict for {scene time} $by_corner {
      dict lappend times $scene $time
    }
  }
  dict for {scene values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "%-10s %-6s %8d %10.1f %10.1f %10.1f %10.1f" $clock $scene [llength $values] \
      [expr {1e12 * $low}] [expr {1e12 * $mean}] [expr {1e12 * $high}] [expr {1e12 * ($high - $low)}]]
  }
}
close $channel

write_checkpoint 6_cts
