# ============================================================================
# strip_relay.tcl : relays that keep spine-to-strip nets off the tile columns
# ============================================================================

# The column reset nets run from their register in the spine to the entry
# register in the south strip and the exit register in the north strip of
# their column. Routed over the tile column, where no cell can stand, they
# took about 190 ps a tile with repeaters only in the channels, and bound the
# top's setup after global routing (R47: -85.2 ps routed; R53: -850.9 ps
# before repair, in a five-pass probe -295.3 ps, runs/top_rtl_and_tree.rst,
# section 5).
#
# Each signal net whose driver lies outside a strip and whose loads in that
# strip lie beside a tile column gets a relay buffer in the strip, in line
# with the spine channel of that column, driving those loads; and one tap
# buffer in the spine channel, level with the driver, drives the column's
# relays. The tap and its relays stand on one vertical line in the channel,
# where repeaters can stand, and the relay's loads lie along the strip.

proc strip_relays {report} {
  global west_tiles east_tiles strip_relay_cell spine_channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Geometry from the placed tiles: the strips lie below the lowest and
  # above the highest tile, the spine channels between the columns.
  set south 1e30
  set north -1e30
  set west_edge -1e30
  set east_edge 1e30
  foreach name [concat $west_tiles $east_tiles] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "strip_relays: tile $name not found"
    }
    set box [$inst getBBox]
    set south [expr {min($south, [$box yMin] / double($dbu))}]
    set north [expr {max($north, [$box yMax] / double($dbu))}]
    if {$name in $west_tiles} {
      set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
    }
  }
  set core [$block getCoreArea]
  set core_south [expr {[$core yMin] / double($dbu)}]
  set core_north [expr {[$core yMax] / double($dbu)}]
  set strip_y [dict create south [expr {($core_south + $south) / 2}] north [expr {($north + $core_north) / 2}]]
  # The centre line of the spine channel on each side
  set channel_x [dict create west [expr {$west_edge + $spine_channel / 2.0}] \
    east [expr {$east_edge - $spine_channel / 2.0}]]

  set channel [open $report w]
  puts $channel [format "%-48s %-10s %6s %-32s" net side loads buffers]
  set count 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver "NULL"
    set groups {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
        continue
      }
      lassign [$inst getLocation] x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      if {$y < $south} {
        set strip south
      } elseif {$y > $north} {
        set strip north
      } else {
        continue
      }
      if {$x < $west_edge} {
        set side west
      } elseif {$x > $east_edge} {
        set side east
      } else {
        continue
      }
      dict lappend groups [list $strip $side] $iterm
    }
    if {$driver eq "NULL" || [dict size $groups] == 0} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set dy [expr {$dy / double($dbu)}]
    # A driver inside the strip that it feeds reaches its loads along it.
    set keep {}
    dict for {key iterms} $groups {
      lassign $key strip side
      if {($strip eq "south" && $dy < $south) || ($strip eq "north" && $dy > $north)} {
        continue
      }
      dict set keep $key $iterms
    }
    if {[dict size $keep] == 0} {
      continue
    }
    lappend nets [list $net $driver $dy $keep]
  }

  foreach entry $nets {
    lassign $entry net driver dy groups
    set name [$net getName]
    set made {}
    set relays_by_side {}
    dict for {key iterms} $groups {
      lassign $key strip side
      incr count
      set relay strip_relay_$count
      set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      if {[llength [concat {*}$pins]] != [llength $iterms]} {
        error "strip_relays: not every load pin of $name found in the timer"
      }
      insert_buffer -buffer_cell $strip_relay_cell -load_pins $pins -buffer_name $relay -net_name $relay \
        -location [list [dict get $channel_x $side] [dict get $strip_y $strip]]
      dict lappend relays_by_side $side $relay
      lappend made $relay
      puts $channel [format "%-48s %-10s %6d %-32s" $name "$strip $side" [llength $iterms] $relay]
    }
    dict for {side relays} $relays_by_side {
      incr count
      set tap strip_relay_$count
      set pins [lmap relay $relays {get_pins $relay/A}]
      insert_buffer -buffer_cell $strip_relay_cell -load_pins $pins -buffer_name $tap -net_name $tap \
        -location [list [dict get $channel_x $side] $dy]
      lappend made $tap
      puts $channel [format "%-48s %-10s %6d %-32s" $name "tap $side" [llength $relays] $tap]
    }
    # Repair keeps them: removing one would send the net over the tiles again.
    foreach inst_name $made {
      set_dont_touch [get_cells $inst_name]
    }
  }
  puts $channel "nets relayed [llength $nets], buffers $count"
  close $channel
  return [llength $nets]
}
