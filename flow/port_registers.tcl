# ============================================================================
# port_registers.tcl : clock arrival of the registers on port paths
# ============================================================================

# A diagnostic for the tree, not a check: for each clock and corner, the
# registers that ports reach or that drive ports, against the mean arrival
# of all the clock's registers (tiles and SRAMs left out), as the port
# budgets count from it. Sign-off's clocks check holds them within 5% of the
# period of that mean; this report shows which port groups stray before
# routing. VIEW_STAGE names the checkpoint (default 6_cts); its SPEF is read
# where there is one, else placement parasitics are estimated.

source [file dirname [info script]]/common.tcl

set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_cts"}]
read_checkpoint $stage
set ::clock_tree_built 1
read_constraints
set_parasitics
if {[file exists $results/$stage.spef]} {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $results/$stage.spef
  }
} else {
  # As the tree stage estimates them (cts.tcl).
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

source [file dirname [info script]]/port_paths.tcl
set by_register {}
dict for {inst groups} [port_path_registers] {
  foreach group $groups {
    dict set by_register $inst $group 1
  }
}

set report $results/${stage}_port_registers.txt
set channel [open $report w]
puts $channel [format "%-10s %-8s %-22s %7s %10s %10s %10s %7s" clock corner group registers "mean (ps)" "low (ps)" "high (ps)" over]
foreach clock_name {clk ring_clk} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  set period [get_property [get_clocks $clock_name] period]
  set window [expr {0.05 * $period * 1e-12}]
  foreach scene [dict keys $means] {
    set mean [dict get $means $scene]
    set groups {}
    dict for {pin corners} $pins {
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $by_register $inst]} {
        continue
      }
      set offset [expr {[dict get $corners $scene] - $mean}]
      foreach group [dict keys [dict get $by_register $inst]] {
        dict lappend groups $group $offset
      }
    }
    foreach group [lsort [dict keys $groups]] {
      set offsets [dict get $groups $group]
      set over 0
      foreach offset $offsets {
        if {abs($offset) > $window} {
          incr over
        }
      }
      puts $channel [format "%-10s %-8s %-22s %7d %10.1f %10.1f %10.1f %7d" $clock_name $scene $group \
        [llength $offsets] [expr {1e12 * $mean}] [expr {1e12 * [tcl::mathfunc::min {*}$offsets]}] \
        [expr {1e12 * [tcl::mathfunc::max {*}$offsets]}] $over]
    }
  }
}

# The ten latest and ten earliest registers of each clock at the first
# corner, with the port groups that they serve.
foreach clock_name {clk ring_clk} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  set scene [lindex [dict keys $means] 0]
  set ranked {}
  dict for {pin corners} $pins {
    lappend ranked [list [expr {[dict get $corners $scene] - [dict get $means $scene]}] [get_full_name $pin]]
  }
  set ranked [lsort -real -index 0 $ranked]
  puts $channel "\n$clock_name at $scene: earliest and latest registers against the mean"
  foreach entry [concat [lrange $ranked 0 9] [lrange $ranked end-9 end]] {
    lassign $entry offset pin
    set inst [file dirname $pin]
    set groups [expr {[dict exists $by_register $inst] ? [join [dict keys [dict get $by_register $inst]] ,] : "-"}]
    puts $channel [format "  %8.1f ps  %-60s %s" [expr {1e12 * $offset}] $pin $groups]
  }
}
close $channel
puts [exec cat $report]
