# ============================================================================
# branch_balance.tcl : clock gate branches brought to the register mean
# ============================================================================

# The tree builder balances gated against free branches on its own delay
# estimate. In the tile it put five delay buffers ahead of the ungated
# registers and none ahead of the rotator and CORDIC gates, so that the
# scheduler's select registers were clocked 95 ps after the rotator
# registers that capture from them (runs R62 and R65). Here the registers
# behind each leaf clock gate, and the ungated ones, are measured against
# the mean of all registers, or against a level's target offset for the
# group (branch_targets): a group early by more than the window gets a
# clock buffer at its gate's output, and a late one loses one of the tree
# builder's delay buffers that serve it alone.

proc branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# {gate delays}: the leaf clock gate above a clock net (root where there is
# none) and the tree builder's delay buffers above it, root side first
proc branch_of {net} {
  global branch_cache
  set key [$net getName]
  if {[dict exists $branch_cache $key]} {
    return [dict get $branch_cache $key]
  }
  set found [list root {}]
  set driver [branch_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lassign [branch_of [[$inst findITerm CLK] getNet]] gate delays
      set found [list [$inst getName] $delays]
    } elseif {[string match BUF* $master]} {
      lassign [branch_of [[$inst findITerm A] getNet]] gate delays
      if {[string match delaybuf_* [$inst getName]]} {
        lappend delays [$inst getName]
      }
      set found [list $gate $delays]
    }
  }
  dict set branch_cache $key $found
  return $found
}

# Offsets of each group from the register mean at the slow corner, as
# {gate {sinks offset own_delays}}
proc branch_offsets {} {
  global branch_cache
  set branch_cache {}
  lassign [::clock_arrival::measure clk] name pins means
  set scene [lindex [dict keys $means] 0]
  foreach key [dict keys $means] {
    if {[string match slow* $key]} {
      set scene $key
    }
  }
  set mean [dict get $means $scene]
  set times {}
  set users {}
  set chains {}
  dict for {pin corners} $pins {
    if {![dict exists $corners $scene]} {
      continue
    }
    lassign [branch_of [[sta::sta_to_db_pin $pin] getNet]] gate delays
    dict lappend times $gate [dict get $corners $scene]
    dict set chains $gate $delays
    foreach delay $delays {
      dict set users $delay $gate 1
    }
  }
  set offsets {}
  dict for {gate values} $times {
    set own {}
    foreach delay [dict get $chains $gate] {
      if {[dict size [dict get $users $delay]] == 1} {
        lappend own $delay
      }
    }
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
    dict set offsets $gate [list [llength $values] $offset $own]
  }
  return $offsets
}

# One round of edits; returns the number of groups changed
proc balance_branches {window report label} {
  global clock_buffer branch_buffers branch_targets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report a]
  set removals {}
  set changed 0
  dict for {gate entry} [branch_offsets] {
    lassign $entry sinks offset own
    if {[info exists branch_targets] && [dict exists $branch_targets $gate]} {
      set offset [expr {$offset - 1e-12 * [dict get $branch_targets $gate]}]
    }
    set action -
    if {$offset < -$window && $gate ne "root"} {
      set inst [$block findInst $gate]
      set loads {}
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      lassign [$inst getLocation] x y
      incr branch_buffers
      set name branch_delay_$branch_buffers
      insert_buffer -buffer_cell $clock_buffer -load_pins $loads -buffer_name $name -net_name $name \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set action "buffer added"
      incr changed
    } elseif {$offset > $window && [llength $own]} {
      lappend removals [lindex $own end]
      set action "[lindex $own end] removed"
      incr changed
    }
    puts $channel [format "%-14s %-52s %7d %10.1f  %s" $label $gate $sinks [expr {1e12 * $offset}] $action]
  }
  close $channel

  # Removals go through the timer's network commands
  foreach name $removals {
    set input [get_nets -of_objects [get_pins $name/A]]
    set output [get_nets -of_objects [get_pins $name/Y]]
    foreach pin [get_pins -quiet -of_objects $output] {
      if {[get_full_name [get_cells -of_objects $pin]] ne $name} {
        disconnect_pin $output $pin
        connect_pin $input $pin
      }
    }
    disconnect_pin $input [get_pins $name/A]
    disconnect_pin $output [get_pins $name/Y]
    delete_instance [get_cells $name]
    delete_net $output
  }
  return $changed
}
