# ============================================================================
# cts.tcl : clock trees, then hold repair at both corners
# ============================================================================

source [file dirname [info script]]/common.tcl

read_checkpoint 5_place
read_constraints
set_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Registers on port paths, found before the tree: on a built tree the same
# search took minutes (run R45).
if {[info exists port_register_window]} {
  source [file dirname [info script]]/port_paths.tcl
  set port_registers [port_path_registers]
}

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

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

if {[info exists branch_window]} {
  source [file dirname [info script]]/branch_balance.tcl
  set branch_buffers 0
  file delete -force $results/6_cts_branches.txt
  for {set round 1} {$round <= 4} {incr round} {
    if {![balance_branches [expr {$branch_window * 1e-12}] $results/6_cts_branches.txt "tree $round"]} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  balance_branches 1.0 $results/6_cts_branches.txt "tree after"

  # The port budgets' reference register moves with its branch, so the SDC
  # is read again: R68's first balanced tree kept a reference 55 ps ahead
  # of the mean at the fast corner, and hold repair put seven buffers on
  # mx_data paths.
  read_constraints
  estimate_parasitics -placement
}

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
# Clock pin slew
# ----------------------------------------------------------------------------

# Before the tile pins are balanced, which measures their arrival after it.

if {[info exists clock_slew_limit]} {
  source [file dirname [info script]]/clock_slew.tcl
  file delete -force $results/6_cts_clock_slew.txt
  if {[repair_clock_slew $results/6_cts_clock_slew.txt "tree"]} {
    detailed_placement
    estimate_parasitics -placement
  }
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
# Registers on port paths
# ----------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 5% of the period of the
# registers' mean arrival, at every corner. Where a level sets
# port_register_window (ps, on placement parasitics, inside sign-off's limit
# to leave room for routing), the port registers outside it are balanced by
# clock net. Each group gets a branch buffer of its own. A late group's
# branch taps the tree higher, with a repeater every port_branch_repeat um,
# and an early group gets clock buffers in front of it. The choice is
# predicted from the taps' arrivals and a stage delay, then corrected by a
# buffer or a tap in measured rounds, all groups at once, since a timing
# update of the top takes about a minute. The repeaters that
# -repair_clock_nets adds after balancing had made the precoder request
# registers 80 ps and the strip corners' valid flops 223 ps later than the
# mean (run R45).
proc group_offsets {pins means} {
  set low 1.0
  set high -1.0
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner time} [dict get $found clk] {
      set offset [expr {$time - [dict get $means $corner]}]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
  }
  return [list $low $high]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc location_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc tap_stages {location tap} {
  global port_branch_repeat
  lassign [location_of [dict get $tap inst]] tx ty
  lassign $location bx by
  return [expr {1 + int((abs($bx - $tx) + abs($by - $ty)) / $port_branch_repeat)}]
}

# The channels between tiles are soft placement blockages. Branch, delay
# and repeater cells near their mouths added the congestion that stopped
# the global routes of runs R51 and R52 (119 and 252 of overflow, in the
# snapshot channel's mouth, where the accumulator's input registers already
# fill the spine's edge). Such a cell stands instead at the driver of the
# clock net that the group hangs from.
proc near_channel {location} {
  global port_channel_margin
  if {![info exists port_channel_margin]} {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $location x y
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {$x >= [$box xMin] / double($dbu) - $port_channel_margin && $x <= [$box xMax] / double($dbu) + $port_channel_margin &&
        $y >= [$box yMin] / double($dbu) - $port_channel_margin && $y <= [$box yMax] / double($dbu) + $port_channel_margin} {
      return 1
    }
  }
  return 0
}

# A clock buffer in front of the pins, returned as its instance. Near a
# channel it stands at the driver of the pins' net.
proc add_clock_buffer {pins location} {
  global clock_buffer port_buffer_count port_channel_moves
  incr port_buffer_count
  set name port_branch_$port_buffer_count
  if {[near_channel $location]} {
    set driver [net_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
    if {$driver ne "NULL"} {
      set location [location_of $driver]
      incr port_channel_moves
    }
  }
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -buffer_name $name -net_name $name -location $location
  return [net_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
}

# Repeaters in front of the branch, spread from the tap's driver towards
# it. The first stands at the driver, so that the tap net gains one input
# and no long wire, and the other registers behind the tap keep their
# arrival.
proc add_repeaters {branch tap} {
  lassign [location_of [dict get $tap inst]] tx ty
  lassign [location_of $branch] bx by
  set stages [tap_stages [location_of $branch] $tap]
  set repeaters {}
  for {set k 0} {$k < $stages} {incr k} {
    set point [list [expr {$tx + ($bx - $tx) * $k / double($stages)}] [expr {$ty + ($by - $ty) * $k / double($stages)}]]
    if {[near_channel $point]} {
      set point [list $tx $ty]
    }
    lappend repeaters [add_clock_buffer [list [get_pins [$branch getName]/A]] $point]
  }
  return $repeaters
}

# Edits after the insertions go through the timer's network commands, and
# the estimate is made again once they are all done: a buffer inserted on
# a stale estimate stops with EST-0104.
# Tap nets can carry escaped names, so the timer's objects are passed.
proc remove_clock_buffer {inst} {
  set name [$inst getName]
  set input_pin [get_pins $name/A]
  set output_pin [get_pins $name/Y]
  set input [get_nets -of_objects $input_pin]
  set output [get_nets -of_objects $output_pin]
  foreach pin [get_pins -quiet -of_objects $output] {
    if {[get_full_name [get_cells -of_objects $pin]] ne $name} {
      disconnect_pin $output $pin
      connect_pin $input $pin
    }
  }
  disconnect_pin $input $input_pin
  disconnect_pin $output $output_pin
  delete_instance [get_cells $name]
  delete_net $output
}

proc move_input {inst tap} {
  set pin [get_pins [$inst getName]/A]
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin [dict get $tap net] $pin
}

if {[info exists port_register_window]} {
  set window [expr {$port_register_window * 1e-12}]
  set port_buffer_count 0
  set port_channel_moves 0
  lassign [::clock_arrival::measure clk] name pins means
  set scene [slow_scene $means]

  # Stage delays at each corner, scaled from the slow one's: a clock buffer
  # beside its registers, and a repeater with its share of wire
  set buffer_step {}
  set repeater_step {}
  dict for {corner mean} $means {
    dict set buffer_step $corner [expr {23e-12 * $mean / [dict get $means $scene]}]
    dict set repeater_step $corner [expr {32e-12 * $mean / [dict get $means $scene]}]
  }

  set groups {}
  dict for {pin corners} $pins {
    if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    dict for {corner time} $corners {
      if {abs($time - [dict get $means $corner]) > $window} {
        dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
        break
      }
    }
  }

  # Clock gate inputs, which lie early and spread over the die, are taps
  # for every late group
  set gate_taps {}
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $found clk]} {
      lappend gate_taps [dict create net [get_nets -of_objects $pin] pin $pin inst [sta::sta_to_db_inst $cell] \
        arrival [dict get $found clk]]
    }
  }

  # The predicted offsets of a group at each corner on a tap (-1 for its
  # own net) with a number of delay buffers, the stages scaled by factor
  proc predicted_offsets {entry tap extra factor} {
    global means buffer_step repeater_step
    set found {}
    dict for {corner mean} $means {
      set delay [expr {$factor * ((1 + $extra) * [dict get $buffer_step $corner])}]
      if {$tap < 0} {
        set base [dict get $entry centre $corner]
      } else {
        set candidate [lindex [dict get $entry taps] $tap]
        set delay [expr {$delay + $factor * [tap_stages [dict get $entry location] $candidate] * [dict get $repeater_step $corner]}]
        set base [expr {[dict get $candidate arrival $corner] - $mean}]
      }
      dict set found $corner [expr {$base + $delay}]
    }
    return $found
  }
  proc best_choice {entry factor} {
    set best_cost 1e30
    set choice {-1 0}
    set candidates -1
    if {[dict get $entry late]} {
      set candidates {}
      for {set k 0} {$k < [llength [dict get $entry taps]]} {incr k} {
        lappend candidates $k
      }
    }
    foreach tap $candidates {
      for {set extra 0} {$extra <= 6} {incr extra} {
        set cost 0.0
        dict for {corner offset} [predicted_offsets $entry $tap $extra $factor] {
          set cost [expr {max($cost, abs($offset) + [dict get $entry spread] / 2)}]
        }
        if {$cost < $best_cost} {
          set best_cost $cost
          set choice [list $tap $extra]
        }
      }
    }
    return $choice
  }
  proc group_centre {pins means} {
    set found {}
    foreach pin $pins {
      dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] {
        dict lappend found $corner [expr {$time - [dict get $means $corner]}]
      }
    }
    return [dict map {corner values} $found {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  }

  set dbu [$block getDbUnitsPerMicron]
  set state {}
  dict for {net_name group} $groups {
    lassign [group_offsets $group $means] low high
    set sx 0.0
    set sy 0.0
    foreach pin $group {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found ix iy
      set sx [expr {$sx + $ix / double($dbu)}]
      set sy [expr {$sy + $iy / double($dbu)}]
    }
    set location [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]

    # Taps up the tree through clock buffers, then the clock gate inputs
    set taps {}
    set net [get_nets -of_objects [lindex $group 0]]
    for {set depth 0} {$depth < 10} {incr depth} {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {![llength $driver] || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {![llength $driver]} {
        break
      }
      set found [::clock_arrival::at_vertex [lindex [$driver vertices] 0] rise]
      lappend taps [dict create net $net pin $driver inst [sta::sta_to_db_inst [get_cells -of_objects $driver]] \
        arrival [dict get $found clk]]
    }
    # A group behind a clock gate keeps its gate: the walk up the tree ends
    # at the gate's output, and the other gates' inputs, which carry the
    # ungated clock, are no taps for it. Re-hung there, R61's accumulator
    # input registers lost their gate, and sign-off's equivalence found 203
    # registers whose next state differed from the synthesised netlist (R64).
    set gated [expr {[llength $driver] && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]}]
    if {!$gated} {
      set taps [concat $taps $gate_taps]
    }
    set entry [dict create group $group location $location taps $taps \
      late [expr {$high > $window}] spread [expr {$high - $low}] centre [group_centre $group $means] \
      branch NULL delays {} repeaters {} tap -1 extra 0 before [list $low $high]]
    if {[dict get $entry late] && ![llength [dict get $entry taps]]} {
      continue
    }
    lassign [best_choice $entry 1.0] tap extra
    dict set entry tap $tap
    dict set entry extra $extra
    dict set state $net_name $entry
  }

  # Insertions first, then the taps joined, then one estimate
  dict for {net_name entry} $state {
    set group [dict get $entry group]
    set location [dict get $entry location]
    set branch [add_clock_buffer $group $location]
    set delays {}
    for {set k 0} {$k < [dict get $entry extra]} {incr k} {
      lappend delays [add_clock_buffer $group $location]
    }
    set repeaters {}
    if {[dict get $entry tap] >= 0} {
      set repeaters [add_repeaters $branch [lindex [dict get $entry taps] [dict get $entry tap]]]
    }
    dict set state $net_name branch $branch
    dict set state $net_name delays $delays
    dict set state $net_name repeaters $repeaters
  }
  dict for {net_name entry} $state {
    if {[dict get $entry tap] >= 0} {
      set head [lindex [concat [dict get $entry repeaters] [dict get $entry branch]] 0]
      move_input $head [lindex [dict get $entry taps] [dict get $entry tap]]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Corrections, all groups at once: an early group gains a delay buffer,
  # a late one loses one, or moves to the tap that its measured stage delay
  # now predicts best
  for {set round 1} {$round <= 3} {incr round} {
    dict for {net_name entry} $state {
      dict set state $net_name after [group_offsets [dict get $entry group] $means]
      dict set state $net_name measured [group_centre [dict get $entry group] $means]
    }
    set retaps {}
    set removals {}
    set changed 0
    dict for {net_name entry} $state {
      lassign [dict get $entry after] low high
      if {$low < -$window && $high <= $window} {
        dict lappend state $net_name delays [add_clock_buffer [dict get $entry group] [dict get $entry location]]
        incr changed
      } elseif {$high > $window && $low >= -$window} {
        if {[llength [dict get $entry delays]]} {
          lappend removals [lindex [dict get $entry delays] end]
          dict set state $net_name delays [lrange [dict get $entry delays] 0 end-1]
          incr changed
        } elseif {[dict get $entry tap] >= 0} {
          set predicted [dict get [predicted_offsets $entry [dict get $entry tap] 0 1.0] $scene]
          set base [expr {[dict get [lindex [dict get $entry taps] [dict get $entry tap]] arrival $scene] - [dict get $means $scene]}]
          set factor [expr {max(0.7, min(2.0, ([dict get $entry measured $scene] - $base) / ($predicted - $base)))}]
          lassign [best_choice $entry $factor] tap extra
          if {$tap != [dict get $entry tap]} {
            set repeaters [add_repeaters [dict get $entry branch] [lindex [dict get $entry taps] $tap]]
            set delays {}
            for {set k 0} {$k < $extra} {incr k} {
              lappend delays [add_clock_buffer [dict get $entry group] [dict get $entry location]]
            }
            dict set state $net_name delays $delays
            lappend retaps $net_name $tap $repeaters
            incr changed
          }
        }
      }
    }
    foreach {net_name tap repeaters} $retaps {
      set head [lindex [concat $repeaters [dict get $state $net_name branch]] 0]
      move_input $head [lindex [dict get $state $net_name taps] $tap]
      foreach repeater [lreverse [dict get $state $net_name repeaters]] {
        remove_clock_buffer $repeater
      }
      dict set state $net_name repeaters $repeaters
      dict set state $net_name tap $tap
    }
    foreach inst $removals {
      remove_clock_buffer $inst
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }

  set channel [open $results/6_cts_port_branches.txt w]
  puts $channel [format "%-40s %9s %10s %10s %10s %10s %-28s %7s %10s" "clock net" registers \
    "low (ps)" "high (ps)" "low after" "high after" tap delays repeaters]
  dict for {net_name entry} $state {
    lassign [dict get $entry before] low_before high_before
    lassign [group_offsets [dict get $entry group] $means] low high
    set tap_name -
    if {[dict get $entry tap] >= 0} {
      set tap_name [get_full_name [dict get [lindex [dict get $entry taps] [dict get $entry tap]] net]]
    }
    puts $channel [format "%-40s %9d %10.1f %10.1f %10.1f %10.1f %-28s %7d %10d" $net_name [llength [dict get $entry group]] \
      [expr {1e12 * $low_before}] [expr {1e12 * $high_before}] [expr {1e12 * $low}] [expr {1e12 * $high}] \
      $tap_name [llength [dict get $entry delays]] [llength [dict get $entry repeaters]]]
  }
  puts $channel "cells placed at their net's driver, away from a channel: $port_channel_moves"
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

# Slew and capacitance are repaired with a margin, since routing adds to
# both: 361 of the tile's pins missed the slew limit after routing (R38).
if {[info exists design_margins]} {
  repair_design {*}$design_margins
  timing_summary $summary "slew repair"
}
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
