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

# The tree clocked the tile pins up to 650 ps before the top's registers
# (run R17), against a tile insertion of about 440 ps, so the links into
# the tiles missed setup by up to 189 ps. Each tile pin gets clock buffers
# in front of it until its arrival plus the tile's own insertion (its view's
# max_clock_tree_path at the slow corner) reaches the registers' mean.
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

if {![info exists insertion_macros]} {
  set insertion_macros {}
}
set balanced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $insertion_macros} {
    lappend balanced $inst
  }
}
if {[llength $balanced]} {
  set insertion [view_insertion [string map {CORNER SS} [lindex $macro_libs 0]]]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set scene [lindex [dict keys $means] 0]
  foreach key [dict keys $means] {
    if {[string match slow* $key] || $key eq "slow"} {
      set scene $key
    }
  }
  set target [expr {[dict get $means $scene] - $insertion}]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $results/6_cts_macro_clock.txt w]
  puts $channel [format "%-12s %12s %12s %8s" instance "before (ps)" "after (ps)" buffers]
  foreach inst $balanced {
    set name [$inst getName]
    set pin [get_pins $name/clk]
    set box [[$inst findITerm clk] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set before [pin_arrival $pin $scene]
    set count 0
    set step 0.0

    # One buffer measures a stage's delay, and the rest follow unmeasured.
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
  puts $channel [format "%-12s %12.1f" "target" [expr {1e12 * $target}]]
  close $channel
  detailed_placement
  estimate_parasitics -placement
}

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
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
    puts "hold repair stopped: $message"
  }
}
timing_summary $summary "hold repair"
puts "SLVT cells returned to LVT: [limit_slvt_share]"
connect_supplies

detailed_placement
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
