# ============================================================================
# eco_top.tcl : clock balance and slew repair of the top's routed database
# ============================================================================
#
# Sign-off R86 on the top's Vt ECO (12_vt) read three classes of miss that
# the tree's stage estimated on placement parasitics and routing moved:
#
# * Port skew 89.9 ps at SS against 45.45 ps. 512 of the 517 registers over
#   are the south strips' entry registers (u_sbus_e, u_sbus_w), each strip
#   behind its own clock gate and clocked 54 to 68 ps before the registers'
#   mean; one entry valid register (u_sbus_e.cell_1545) on a branch of its
#   own at -90 ps; two accumulator input registers on a port branch at
#   +83 ps (+73 at TT, +66 at FF), and two on a leaf at +47.5 ps. The same
#   south strip registers carry the two setup misses (-0.5 ps) from
#   sbus_in_data, since the input budget counts from the mean.
# * 31 slew pins over 0.32 ns, 30 of them at repair's wire repeaters of the
#   scan nets, whose drivers or loads stand at the die's west edge, so that
#   the route between two channels ran 150 um on M3 in the strip between
#   the edge and the tile column instead of on M7 over the tile.
#
# Each class is mended here on the routed database, measured on its own
# extraction (12_vt.spef) at the slow and fast corners:
#
# * An early port group behind a clock gate, all of whose port registers are
#   early, is slowed by swapping the gate and the buffers of its tree from
#   LVT to RVT (the same footprints and pins, so no wire changes). Other
#   early port registers get clock buffers inserted in front of them.
# * A late port group moves up its branch past one buffer at a time (never
#   past a clock gate) while its offset is over the window and the setup
#   slack of its registers stays over a margin; a buffer left without loads
#   is removed.
# * Each wire repeater pair over the slew margin whose net crosses a tile
#   row and has one cell at the die's edge moves that cell into its channel
#   beside the other, so that the route crosses the tile on M7. Any other
#   driver over the margin is sized up by one drive strength.
#
# The changed nets lose their wires and get new global routes; eco_route.tcl
# (stage 13_eco) routes them in detail with every other net held, and
# extracts the database again. The settings of this stage stand here, not
# in bfw_top.tcl, whose edit would rebuild the top from synthesis.

source [file dirname [info script]]/common.tcl

set source_stage 12_vt
set stage 13_eco
# The tiles as sign-off reads them: the delivered tile's views (final/), not
# the routed tile's from which the top was laid out.
set macro_libs [list $tile_dir/final/bfw_tile_CORNER.lib]
# The raw resets are held to 120 ps as in the Vt ECO (eco_vt.tcl), not to
# the flow's 220 ps, which would read as a -42.3 ps hold miss here and
# leave the hold guards below without a floor.
if {[info exists reset_hold_delay]} {
  set reset_hold_delay [expr {min($reset_hold_delay, 120)}]
}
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

# Port registers within this window (ps) of the mean at every loaded
# corner are left alone; sign-off allows 45.45 ps, and the routes of the
# changed clock nets come after this measure.
set eco_window        30
# An early group gains buffers until its mean offset at the slow corner
# is within this (ps); each BUFx12 in RVT adds about 28 ps there and 17 ps
# at FF, where the registers' input hold has about 60 ps
set eco_aim           35
# Setup slack (ps) that a late group's registers keep when it moves up, and
# hold slack (ps) at the fast corner that their data pins keep when their
# delay cells are made faster for it
set eco_setup_margin  10
set eco_hold_margin   10
# Slew (ps) under sign-off's 320 ps limit that marks a pin for repair (40
# took 140 link stage inverters into a trial, 300 to 320 ps each, none over)
set eco_slew_margin   12
# The slew class is left out of the route for now: R99 with its 35 edge
# repeaters moved into the channels and 16 drivers sized up (151 nets
# rerouted, 2,028 held nets released over the changed cells) stood at 119
# to 140 router markers from its 20th iteration on.
set eco_slew_repair   0
# A repeater this close (um) to the die's west or east edge is an edge cell,
# and one net crossing a tile row spans at least this height (um)
set eco_edge          10
set eco_row_span      60
# Where both cells of a net stand at the edge, the edge cell moves this far
# (um) into the channel
set eco_edge_move     20

set summary $results/${stage}_summary.txt
timing_summary_header $summary
timing_summary $summary "routed"

set log $results/${stage}_top.txt
set channel [open $log w]
puts $channel "# Clock balance and slew repair of the top on $source_stage's extraction (flow/eco_top.tcl)"

# ----------------------------------------------------------------------------
# Port registers and their offsets
# ----------------------------------------------------------------------------

source [file dirname [info script]]/port_paths.tcl
set port_registers [port_path_registers]

# Offsets (s) of the port registers' clock pins from the mean of all the
# clock's registers, by scene: {pin {scene offset ...} ...}
proc port_offsets {} {
  global port_registers
  lassign [::clock_arrival::measure clk] name pins means
  set found {}
  dict for {pin corners} $pins {
    if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    dict set found [get_full_name $pin] [dict map {scene time} $corners {expr {$time - [dict get $means $scene]}}]
  }
  return [list $found $means]
}

proc slow_scene {means} {
  foreach key [dict keys $means] {
    if {[string match slow* $key]} {
      return $key
    }
  }
  return [lindex [dict keys $means] 0]
}

# Low and high offset (ps) of a list of pins over every scene
proc spread_of {offsets pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    dict for {scene offset} [dict get $offsets $pin] {
      set low [expr {min($low, 1e12 * $offset)}]
      set high [expr {max($high, 1e12 * $offset)}]
    }
  }
  return [list $low $high]
}

# Low and high offset (ps) of a list of pins at one scene
proc range_at {offsets pins scene} {
  set values [lmap pin $pins {expr {1e12 * [dict get $offsets $pin $scene]}}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc location_um {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Mean offset (ps) of a list of pins at one scene
proc mean_at {offsets pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + 1e12 * [dict get $offsets $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc report_ports {label} {
  global channel eco_window
  lassign [port_offsets] offsets means
  set over 0
  set low 1e9
  set high -1e9
  dict for {pin corners} $offsets {
    lassign [spread_of $offsets [list $pin]] l h
    set low [expr {min($low, $l)}]
    set high [expr {max($high, $h)}]
    if {$l < -45.45 || $h > 45.45} {
      incr over
    }
  }
  puts $channel [format "%-28s %5d port registers, offsets %7.1f to %7.1f ps, %d over 45.45 ps (means %s)" \
    $label [dict size $offsets] $low $high $over \
    [join [dict values [dict map {scene mean} $means {format %.1f [expr {1e12 * $mean}]}]] /]]
  flush $channel
  return $offsets
}

# The hold that no path may fall under in a swap (s): 5 ps, or the design's
# worst hold where that is already less
proc hold_floor {} {
  return [expr {min(5e-12, [sta::worst_slack_cmd min])}]
}

# Worst slack (ps) of a pin, max or min, over the loaded corners
proc pin_slack {pin kind} {
  set value [get_property [get_pins $pin] slack_$kind]
  if {![string is double -strict $value]} {
    return 1e9
  }
  return [expr {1e12 * [sta::time_ui_sta $value]}]
}

proc db_iterm {pin} {
  return [sta::sta_to_db_pin [get_pins $pin]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Flavour swap of one instance: suffix _L to _R or _SL
proc swap_flavour {inst to} {
  global db
  set name [[$inst getMaster] getName]
  if {![regsub {_(L|R|SL)$} $name "_$to" target] || $target eq $name} {
    return 0
  }
  set master [$db findMaster $target]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

set changed_nets {}
set new_cells {}
set moved_cells {}
proc mark_net {net} {
  global changed_nets
  if {$net ne "NULL"} {
    dict set changed_nets [$net getName] $net
  }
}
proc mark_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    mark_net [$iterm getNet]
  }
}

set offsets [report_ports "routed"]
lassign [port_offsets] offsets means
set scene [slow_scene $means]

# ----------------------------------------------------------------------------
# Early gated groups: the gate's tree to RVT
# ----------------------------------------------------------------------------

set window [expr {$eco_window}]
set swapped 0
set inserted 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  # The gate's tree through its buffers, and the port registers behind it
  set tree [list $inst]
  set registers {}
  set others 0
  set pending [list [[$inst findITerm GCLK] getNet]]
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
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend tree $load
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[dict exists $offsets "[$load getName]/CLK"]} {
        lappend registers "[$load getName]/CLK"
      } else {
        incr others
      }
    }
  }
  if {[llength $registers] < 8} {
    continue
  }
  # Judged at the slow corner, where the offsets are largest: a slower gate
  # moves them later at every corner, by about 0.6 of the slow shift at FF.
  # Every port register behind the gate must be early there, or the late
  # ones move further out (the accumulator's input gate, -43.7 to +25.0 ps,
  # went to +78.1 ps in a trial).
  lassign [spread_of $offsets $registers] low high
  lassign [range_at $offsets $registers $scene] slow_low slow_high
  if {[mean_at $offsets $registers $scene] >= -$window || $slow_high >= 0} {
    continue
  }
  set count 0
  foreach cell $tree {
    incr count [swap_flavour $cell R]
  }
  incr swapped $count
  lassign [port_offsets] offsets means
  # Still early: clock buffers in front of the gate, which delay its whole
  # tree through two nets (one per buffer of the 17 leaves in a trial)
  set buffers 0
  while {$buffers < 3 && [mean_at $offsets $registers $scene] < -$eco_aim} {
    incr buffers
    incr inserted
    set name eco_clock_delay_$inserted
    lassign [location_um $inst] gx gy
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [get_pins [$inst getName]/CLK] \
      -buffer_name $name -net_name $name -location [list $gx $gy]
    lappend new_cells [[net_driver [[$inst findITerm CLK] getNet]] getInst]
    lassign [port_offsets] offsets means
  }
  lassign [spread_of $offsets $registers] low_after high_after
  puts $channel [format "gate %-40s %4d port registers (%d other sinks), %7.1f..%7.1f ps, %d cells to RVT, %d buffers ahead: %7.1f..%7.1f ps" \
    [$inst getName] [llength $registers] $others $low $high $count $buffers $low_after $high_after]
}
set offsets [report_ports "gates to RVT ($swapped cells)"]

# ----------------------------------------------------------------------------
# Early port registers: buffers in front
# ----------------------------------------------------------------------------

# By clock net, the port registers still earlier than the window at the
# slow corner
proc groups_by_net {offsets scene predicate} {
  set groups {}
  dict for {pin corners} $offsets {
    set value [expr {1e12 * [dict get $corners $scene]}]
    if {[{*}$predicate $value]} {
      dict lappend groups [[[db_iterm $pin] getNet] getName] $pin
    }
  }
  return $groups
}
proc early {value} {
  global window
  return [expr {$value < -$window}]
}
proc late {value} {
  global window
  return [expr {$value > $window}]
}

dict for {net_name pins} [groups_by_net $offsets $scene early] {
  lassign [spread_of $offsets $pins] low high
  set before [mean_at $offsets $pins $scene]
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [[db_iterm $pin] getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set location [list [expr {$sx / [llength $pins] / $dbu}] [expr {$sy / [llength $pins] / $dbu}]]
  set count 0
  # The net's own driver to RVT first, where it drives nothing else (no
  # wire changes; R99 buffered the accumulator's 14 input leaves instead)
  set slower 0
  set driver [net_driver [[db_iterm [lindex $pins 0]] getNet]]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
      [mean_at $offsets $pins $scene] < -$eco_aim} {
    set others 0
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] < 0} {
        incr others
      }
    }
    if {!$others && [swap_flavour [$driver getInst] R]} {
      set slower 1
      incr swapped
      lassign [port_offsets] offsets means
    }
  }
  while {$count < 6 && [mean_at $offsets $pins $scene] < -$eco_aim} {
    incr inserted
    set name eco_clock_delay_$inserted
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [get_pins $pins] \
      -buffer_name $name -net_name $name -location $location
    incr count
    # The buffer's name may have a number appended: it is found as the
    # driver of the registers' net.
    lappend new_cells [[net_driver [[db_iterm [lindex $pins 0]] getNet]] getInst]
    lassign [port_offsets] offsets means
  }
  lassign [spread_of $offsets $pins] low_after high_after
  puts $channel [format "early %-38s %3d registers %7.1f..%7.1f ps, driver to RVT %d, %d buffers: %7.1f..%7.1f ps" \
    $net_name [llength $pins] $low $high $slower $count $low_after $high_after]
}
set new_cells [lsort -unique $new_cells]
# The nets that the new buffers hang from
foreach inst $new_cells {
  mark_inst $inst
}
set offsets [report_ports "early groups buffered"]

# ----------------------------------------------------------------------------
# Late port registers: up the branch
# ----------------------------------------------------------------------------

# Worst setup slack (ps) at the data pins of a list of register clock pins
proc setup_slack_of {pins} {
  set worst 1e9
  foreach pin $pins {
    set inst [file dirname $pin]
    foreach data [get_pins -quiet $inst/* -filter "direction==input"] {
      if {[get_property $data lib_pin_name] in {CLK}} {
        continue
      }
      set slack [get_property $data slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, 1e12 * [sta::time_ui_sta $slack])}]
      }
    }
  }
  return $worst
}

# Delay cells (hold repair's) in the fan-in of the registers' data pins, up
# to six cells back, not past a register
proc hold_cells_before {pins} {
  set found {}
  foreach pin $pins {
    set inst [file dirname $pin]
    set frontier {}
    foreach data [get_pins -quiet $inst/* -filter "direction==input"] {
      if {[get_property $data lib_pin_name] in {CLK SE}} {
        continue
      }
      lappend frontier [db_iterm [get_full_name $data]]
    }
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
      set next {}
      foreach iterm $frontier {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
          continue
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[[$cell getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|ASYNC)} $master]} {
          continue
        }
        if {[string match HB* $master]} {
          dict set found [$cell getName] $cell
        }
        foreach input [$cell getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next $input
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $found]
}

# Setup for a late group's move: its registers' delay cells go to SLVT, then
# one size smaller at a time, while the hold of the group's data pins keeps
# hold_margin and the design's worst hold at the fast corner stays where it
# was. Returns {cell master ...} of the swaps made.
proc data_hold_of {pins} {
  set worst 1e9
  foreach pin $pins {
    set inst [file dirname $pin]
    foreach data [get_pins -quiet $inst/* -filter "direction==input"] {
      if {[get_property $data lib_pin_name] in {CLK SE}} {
        continue
      }
      set worst [expr {min($worst, [pin_slack [get_full_name $data] min])}]
    }
  }
  return $worst
}
proc relieve_hold_cells {pins margin} {
  global db eco_hold_margin
  set done {}
  set floor [hold_floor]
  set cells [hold_cells_before $pins]
  foreach step {flavour size} {
    foreach cell $cells {
      while {[setup_slack_of $pins] < $margin} {
        set master [[$cell getMaster] getName]
        if {$step eq "flavour"} {
          regsub {_(L|R)$} $master _SL target
        } elseif {[regexp {^HB(\d)xp67(_ASAP7_75t_\w+)$} $master -> size flavour] && $size > 1} {
          set target HB[expr {$size - 1}]xp67$flavour
        } else {
          break
        }
        set other [$db findMaster $target]
        if {$target eq $master || $other eq "NULL"} {
          break
        }
        $cell swapMaster $other
        if {[sta::worst_slack_cmd min] < $floor - 1e-13 || [data_hold_of $pins] < $eco_hold_margin} {
          $cell swapMaster [$db findMaster $master]
          break
        }
        lappend done $cell $master
      }
    }
  }
  return $done
}

# A late group's clock driver goes to SLVT first (no wire changes). Past
# that, the group's registers move to the driver's input net where that net
# has the driver as its only load (a branch of its own, so no other
# register's clock and no trunk wire changes), while the setup slack of the
# group's registers stays over the margin.
set removed 0
set moves 0
set faster 0
set resized {}
dict for {net_name pins} [groups_by_net $offsets $scene late] {
  lassign [spread_of $offsets $pins] low high
  set steps 0
  set swaps 0
  while {[mean_at $offsets $pins $scene] > $window} {
    set net [[db_iterm [lindex $pins 0]] getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {[swap_flavour [$driver getInst] SL]} {
      incr swaps
      incr faster
      lassign [port_offsets] offsets means
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set upper_driver [net_driver $upper]
    set upper_loads 0
    foreach iterm [$upper getITerms] {
      if {[$iterm isInputSignal]} {
        incr upper_loads
      }
    }
    if {$upper_driver eq "NULL" || $upper_loads != 1 ||
        ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
      break
    }
    set before_slack [setup_slack_of $pins]
    foreach pin $pins {
      set iterm [db_iterm $pin]
      $iterm disconnect
      $iterm connect $upper
    }
    lassign [port_offsets] offsets means
    set after_slack [setup_slack_of $pins]
    set relieved {}
    if {$after_slack < $eco_setup_margin} {
      set relieved [relieve_hold_cells $pins $eco_setup_margin]
      set after_slack [setup_slack_of $pins]
    }
    if {$after_slack < $eco_setup_margin} {
      # Undone in reverse: the reversed list reads {master cell ...}
      foreach {master cell} [lreverse $relieved] {
        $cell swapMaster [$db findMaster $master]
      }
      foreach pin $pins {
        set iterm [db_iterm $pin]
        $iterm disconnect
        $iterm connect $net
      }
      lassign [port_offsets] offsets means
      puts $channel [format "late  %-38s setup %.1f ps a level up with %d delay cell swaps, left at %.1f ps" \
        $net_name $after_slack [expr {[llength $relieved] / 2}] $before_slack]
      report_checks -path_delay max -to [lmap pin $pins {string map {/CLK /D} $pin}] -digits 1 > $results/${stage}_late_path.txt
      break
    }
    foreach {cell master} $relieved {
      # A smaller delay cell has its pins elsewhere: its nets are routed again.
      if {![string equal -length 3 [[$cell getMaster] getName] $master] ||
          [regsub {_(L|R|SL)$} [[$cell getMaster] getName] {}] ne [regsub {_(L|R|SL)$} $master {}]} {
        lappend resized $cell
      }
      puts $channel [format "late  %-38s delay cell %s %s to %s" $net_name [$cell getName] $master [[$cell getMaster] getName]]
    }
    incr steps
    incr moves
    mark_net $upper
    # A buffer without loads goes, with its output net
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      mark_net $net
    } else {
      set inst [$driver getInst]
      dict unset changed_nets [$net getName]
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      lassign [port_offsets] offsets means
    }
  }
  lassign [spread_of $offsets $pins] low_after high_after
  puts $channel [format "late  %-38s %3d registers %7.1f..%7.1f ps, %d drivers to SLVT, %d levels up: %7.1f..%7.1f ps, setup %.1f ps" \
    $net_name [llength $pins] $low $high $swaps $steps $low_after $high_after [setup_slack_of $pins]]
}
set offsets [report_ports "late groups ($faster to SLVT, $moves moves, $removed buffers removed)"]
timing_summary $summary "clock balance"

# ----------------------------------------------------------------------------
# Hold behind the tiles' outputs
# ----------------------------------------------------------------------------

# The top reads each tile through its timing view. Flat timing R91 read
# u_link_row0.cell_422/D from u_tile_e0/mx_ready at -9.2 ps at FF, where the
# top's sign-off R86 read +14.4 ps through the view (review finding 8, the
# view's clock-to-output about 24 ps longer than the flat tile's shortest
# path). Each top register input that a tile output reaches keeps this much
# hold slack at the fast corner: a delay cell goes in front of it, the
# smallest that reaches the margin while setup at the slow corner keeps its
# own margin.
set eco_tile_hold_margin   35
set eco_tile_setup_margin  20
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set tile_endpoints {}
set tile_outputs 0
foreach tile [get_cells -filter "ref_name == bfw_tile"] {
  foreach output [get_pins -of_objects $tile -filter "direction == output"] {
    incr tile_outputs
    foreach endpoint [get_fanout -from $output -endpoints_only -flat] {
      set name [get_full_name $endpoint]
      if {[string match u_tile_* $name] || [dict exists $tile_endpoints $name]} {
        continue
      }
      if {[get_property $endpoint direction] ne "input"} {
        continue
      }
      set hold [pin_slack $name min]
      if {$hold < $eco_tile_hold_margin} {
        dict set tile_endpoints $name $hold
      }
    }
  }
}
puts $channel "[dict size $tile_endpoints] top register inputs behind $tile_outputs tile outputs with hold under $eco_tile_hold_margin ps"
if {!$tile_outputs} {
  error "eco_top: no tile outputs found"
}
set delayed 0
dict for {name hold} $tile_endpoints {
  set setup [pin_slack $name max]
  set iterm [db_iterm $name]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set chosen ""
  set inst ""
  foreach cell $delay_cells {
    if {$inst eq ""} {
      incr delayed
      set label eco_hold_$delayed
      insert_buffer -buffer_cell $cell -load_pins [list [get_pins $name]] -buffer_name $label -net_name $label -location $location
      set inst [[net_driver [$iterm getNet]] getInst]
    } else {
      $inst swapMaster [$db findMaster $cell]
    }
    set hold_after [pin_slack $name min]
    set setup_after [pin_slack $name max]
    if {$setup_after < $eco_tile_setup_margin} {
      # Back to the cell before, or no cell
      if {$chosen eq ""} {
        # Undone by hand: remove_buffers with a name it does not match
        # strips every buffer, the clock tree's too.
        set upper [[$inst findITerm A] getNet]
        set lower [[$inst findITerm Y] getNet]
        $iterm disconnect
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $lower
        $iterm connect $upper
        set inst ""
      } else {
        $inst swapMaster [$db findMaster $chosen]
      }
      break
    }
    set chosen $cell
    if {$hold_after >= $eco_tile_hold_margin} {
      break
    }
  }
  if {$inst ne ""} {
    lappend new_cells $inst
    mark_inst $inst
  }
  puts $channel [format "hold  %-44s hold %6.1f ps setup %6.1f ps: %s, hold %6.1f ps setup %6.1f ps" \
    $name $hold $setup [expr {$chosen eq "" ? "left" : $chosen}] [pin_slack $name min] [pin_slack $name max]]
}
timing_summary $summary "tile output hold"

# ----------------------------------------------------------------------------
# Setup into the tiles
# ----------------------------------------------------------------------------

# The view holds one clock insertion for all of a tile's input registers,
# so the top reads the link paths into a tile later-captured than they are:
# flat timing (R98, the top's own port reference) read -25.7 ps at SS into
# u_tile_e0/u_link_rx.cell_5028 from u_link_row0.cell_420, which the top's
# sign-off R86 read at +34.1 ps at the pin mx_valid (49 endpoints under 0 in
# flat timing, all behind the link stages' valid registers). The top's cells
# of each path into a tile input with less than this setup slack at the
# slow corner go to SLVT (the same footprints, so no wire changes), the
# launching register first, while the pin's hold at the fast corner keeps
# its margin and the design's worst hold stays where it was.
set eco_tile_input_setup  70
set eco_tile_input_hold   10

set input_pins {}
foreach tile [get_cells -filter "ref_name == bfw_tile"] {
  foreach input [get_pins -of_objects $tile -filter "direction == input"] {
    set slack [pin_slack [get_full_name $input] max]
    if {$slack < $eco_tile_input_setup} {
      dict set input_pins [get_full_name $input] $slack
    }
  }
}
puts $channel "[dict size $input_pins] tile inputs with setup under $eco_tile_input_setup ps"
set input_swaps 0
set floor [hold_floor]
dict for {name slack} $input_pins {
  set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1] 0]
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    set cell_name [get_full_name $cell]
    if {[string match u_tile_* $cell_name] || [lsearch -exact $cells $cell_name] >= 0} {
      continue
    }
    lappend cells $cell_name
  }
  # The launching register first, then the cells nearest the tile
  set order [concat [lrange $cells 0 0] [lreverse [lrange $cells 1 end]]]
  set done {}
  foreach cell_name $order {
    if {[pin_slack $name max] >= $eco_tile_input_setup} {
      break
    }
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![swap_flavour $inst SL]} {
      continue
    }
    if {[pin_slack $name min] < $eco_tile_input_hold || [sta::worst_slack_cmd min] < $floor - 1e-13} {
      $inst swapMaster [$db findMaster $master]
      continue
    }
    lappend done $cell_name
    incr input_swaps
  }
  puts $channel [format "input %-44s setup %6.1f ps: %d cells to SLVT (%s), setup %6.1f ps, hold %6.1f ps" \
    $name $slack [llength $done] [join $done " "] [pin_slack $name max] [pin_slack $name min]]
}
timing_summary $summary "setup into tiles"

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Pins within eco_slew_margin of the limit, as {pin slew}
proc slew_pins {} {
  global results eco_slew_margin
  set_max_transition [expr {320.0 - $eco_slew_margin}] [current_design]
  set path $results/13_eco_check.rpt
  file delete -force $path
  report_check_types -max_slew -violators -digits 4 > $path
  set_max_transition 320.0 [current_design]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin limit actual slack]} {
      dict set found $pin $actual
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco_top: unparsed check line: $line"
    }
  }
  return $found
}

set die [$block getDieArea]
set die_low  [expr {[$die xMin] / double($dbu)}]
set die_high [expr {[$die xMax] / double($dbu)}]
proc at_edge {inst} {
  global die_low die_high eco_edge
  lassign [location_um $inst] x y
  return [expr {$x - $die_low < $eco_edge || $die_high - $x < $eco_edge}]
}
proc inward {inst distance} {
  global die_low die_high
  lassign [location_um $inst] x y
  if {$x - $die_low < $die_high - $x} {
    return [expr {$die_low + $distance}]
  }
  return [expr {$die_high - $distance}]
}

set targets {}
set slew_found [expr {$eco_slew_repair ? [slew_pins] : {}}]
if {!$eco_slew_repair} {
  puts $channel "slew repair left out (eco_slew_repair 0)"
}
dict for {pin slew} $slew_found {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts $channel "slew  $pin [format %.1f $slew] ps: not an instance pin, left"
    continue
  }
  # Pins of the tiles have no slew limit in their views, and sign-off does
  # not count them; they are listed, not repaired (driven by link stage
  # inverters, up to 0.57 ns at SS in a trial).
  if {[[[$iterm getInst] getMaster] isBlock]} {
    puts $channel [format "slew  %-36s %6.1f ps at a tile pin, left" $pin $slew]
    continue
  }
  set net [$iterm getNet]
  set driver [net_driver $net]
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      lappend loads [$other getInst]
    }
  }
  if {$driver eq "NULL"} {
    puts $channel "slew  $pin: no driver, left"
    continue
  }
  set source [$driver getInst]
  set line [format "slew  %-36s %6.1f ps" $pin $slew]
  if {[llength $loads] == 1} {
    set sink [lindex $loads 0]
    lassign [location_um $source] sx sy
    lassign [location_um $sink] lx ly
    if {abs($sy - $ly) > $eco_row_span && ([at_edge $source] || [at_edge $sink])} {
      foreach {cell partner} [list $source $sink $sink $source] {
        if {![at_edge $cell]} {
          continue
        }
        lassign [location_um $cell] cx cy
        lassign [location_um $partner] px py
        set x [expr {[at_edge $partner] ? [inward $cell $eco_edge_move] : $px}]
        dict set targets [$cell getName] [list $cell $x $cy]
        append line [format " move %s (%.1f, %.1f) to x %.1f" [$cell getName] $cx $cy $x]
      }
      puts $channel $line
      continue
    }
  }
  # Otherwise the driver one drive strength up, where the kit has it
  set master [[$source getMaster] getName]
  if {[regexp {^(INV|BUF)x(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> kind size suffix flavour]} {
    set bigger "NULL"
    foreach step {2 3 4 5 6 8 10 12} {
      if {$step > $size} {
        set bigger [$db findMaster ${kind}x$step$suffix$flavour]
        if {$bigger ne "NULL"} {
          break
        }
      }
    }
    if {$bigger ne "NULL"} {
      $source swapMaster $bigger
      lappend resized $source
      append line " [$source getName] $master to [$bigger getName]"
    } else {
      append line " no larger [$source getName], left"
    }
  } else {
    append line " driver [$source getName] ($master), left"
  }
  puts $channel $line
}

dict for {name target} $targets {
  lassign $target inst x y
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  lappend moved_cells $inst
}
foreach inst [concat $moved_cells $resized] {
  mark_inst $inst
}
puts $channel "[dict size $targets] edge cells moved, [llength $resized] drivers sized up"

# ----------------------------------------------------------------------------
# Placement and global routes
# ----------------------------------------------------------------------------

remove_fillers
connect_supplies
set movable [concat $new_cells $moved_cells $resized]
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $movable $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $movable {
  lassign [location_um $inst] x y
  puts $channel [format "placed %-36s %-26s at %7.1f, %7.1f um" [$inst getName] [[$inst getMaster] getName] $x $y]
}

# The routed database keeps no global routes, which the incremental route
# needs, so they are made again first, with the die-edge strips beside the
# tile columns closed below M7 as at the global route stage (global_route.tcl).
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $insertion_macros} {
    continue
  }
  set box [$inst getBBox]
  set regions {}
  if {[$box xMin] - [$die xMin] < 2 * $dbu} {
    lappend regions [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[$die xMax] - [$box xMax] < 2 * $dbu} {
    lappend regions [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
  }
  foreach region $regions {
    set microns [lmap value $region {expr {$value / double($dbu)}}]
    foreach layer $edge_strip_layers {
      set_global_routing_region_adjustment $microns -layer $layer -adjustment 1.0
    }
  }
}
global_route -allow_congestion
global_route -start_incremental
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose

set repair_summary $results/${stage}_repair_summary.txt
file copy -force $summary $repair_summary
set channel_summary [open $repair_summary a]
puts $channel_summary [format "%-22s %d" "changed cells" [expr {$swapped + $faster + $removed + $input_swaps + [llength $movable]}]]
puts $channel_summary [format "%-22s %d" "rerouted nets" [dict size $changed_nets]]
close $channel_summary
puts $channel "[dict size $changed_nets] nets rerouted: [lsort [dict keys $changed_nets]]"
close $channel

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# The route (eco_route.tcl) holds every net that keeps its wires and takes
# a net's routed wiring again where its connections are unchanged: the nets
# of the moved and resized cells keep their connections, so they are listed
# as released. Each new or moved cell's box, 1 um wider on every side, is
# listed so that the route releases held nets whose wires run over it.
write_checkpoint ${stage}_repair
set channel [open $results/${stage}_release.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $channel $name
}
close $channel
set channel [open $results/${stage}_boxes.txt w]
foreach inst $movable {
  set box [$inst getBBox]
  puts $channel "[expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]"
}
close $channel
write_def $results/${stage}_repair.def
write_guides $results/${stage}_repair.guide
puts [exec cat $log]
