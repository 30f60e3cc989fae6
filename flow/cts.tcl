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
    if {$driver eq ""} {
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
  set_false_path -setup -from [get_pins u_tile_*/scan_out*] -to [get_ports scan_out*]
}

set summary $results/6_cts_summary.txt
timing_summary_header $summary
timing_summary $summary "clock tree"

if {$late_setup_repair} {
  repair_timing -setup -repair_tns $repair_tns -max_passes $repair_passes
}
timing_summary $summary "setup repair"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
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
