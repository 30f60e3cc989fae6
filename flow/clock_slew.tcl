# ============================================================================
# clock_slew.tcl : clock nets split or driven harder where a clock pin's slew
#                  is over the level's limit
# ============================================================================

# Sign-off limits every clock pin's slew (60 ps at TT), and the tree builder
# does not: on the routed top R47 172 pins were over, up to 360.7 ps, on
# leaves whose sinks spread over a channel mouth, on the tile pins' pair
# buffers, on the MBIST and SRAM test clocks, on repair's clock repeaters,
# and on the SRAM clocks behind their ICGx2 gates (run R50). Each clock net
# with a pin over clock_slew_limit (ps, at the slow corner, on the current
# parasitics) is mended: a gate that drives macros alone is resized, and
# any other net's loads are split by location into groups no wider than
# clock_slew_span (um, half perimeter) and no larger than clock_slew_fanout,
# each behind a clock buffer at its centre.

proc clock_slew_nets {} {
  set nets {}
  set pins [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */CLK] \
    [get_pins -quiet -hierarchical */clk]]
  foreach pin $pins {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}

# The timer's properties are in the user's unit, ps (the kit's Liberty unit)
proc clock_slew_pin {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Loads split in halves along the longer side until each group is small
proc clock_slew_groups {loads span fanout} {
  set xs {}
  set ys {}
  foreach entry $loads {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 1 || ($width + $height <= $span && [llength $loads] <= $fanout)} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_slew_groups [lrange $sorted 0 [expr {$half - 1}]] $span $fanout] \
    [clock_slew_groups [lrange $sorted $half end] $span $fanout]]
}

proc repair_clock_slew {report label} {
  global clock_buffer clock_slew_limit clock_slew_span clock_slew_fanout clock_slew_gate
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set channel [open $report a]
  puts $channel "== $label: clock pins over $clock_slew_limit ps at the slow corner"
  puts $channel [format "%-60s %-24s %6s %10s %s" net driver loads "slew (ps)" action]
  set buffers 0
  set resized 0
  set count 0
  foreach net [clock_slew_nets] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set worst 0.0
    foreach pin $loads {
      set worst [expr {max($worst, [clock_slew_pin $pin])}]
    }
    if {$worst <= $clock_slew_limit} {
      continue
    }
    incr count
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set macros 1
    foreach pin $loads {
      if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        set macros 0
      }
    }
    if {[string match ICG* $master] && $macros} {
      set vt [lindex [split $master _] end]
      replace_cell $cell ${clock_slew_gate}_ASAP7_75t_$vt
      incr resized
      set action "gate to $clock_slew_gate"
    } else {
      set entries {}
      foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend entries [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      set groups [clock_slew_groups $entries $clock_slew_span $clock_slew_fanout]
      foreach group $groups {
        set sx 0.0
        set sy 0.0
        set pins {}
        foreach entry $group {
          lappend pins [lindex $entry 0]
          set sx [expr {$sx + [lindex $entry 1]}]
          set sy [expr {$sy + [lindex $entry 2]}]
        }
        incr buffers
        set name clock_slew_$buffers
        insert_buffer -buffer_cell $clock_buffer -load_pins $pins -buffer_name $name -net_name $name \
          -location [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      }
      set action "[llength $groups] buffers"
    }
    puts $channel [format "%-60s %-24s %6d %10.1f %s" [get_full_name $net] $master [llength $loads] $worst $action]
  }
  puts $channel "nets mended $count, clock buffers added $buffers, gates resized $resized"
  close $channel
  return $count
}
