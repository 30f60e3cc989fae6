# ============================================================================
# eco_scratch.tcl : ECO detailed route around the held clock tree
# ============================================================================

source [file dirname [info script]]/common.tcl

# The ECO stage whose files are routed: 12_eco (eco_repair.tcl) or 13_eco
# (eco_electrical.tcl)
set eco [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "12_eco"}]

# The clock nets are made special in the DEF, not in a database, since the
# router is known to crash on a database read from .odb and so edited.
read_lefs
read_def $results/${eco}_scratch.def
read_guides $results/${eco}_scratch.guide
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# The script is not a procedure, so a finished route ends the session with
# exit: a bare return here stopped run R49 after a clean route.
if {![catch {detailed_route -output_drc $results/${eco}_drc.rpt -verbose 1} message]} {
  # With every other net held (ECO_HOLD_ALL), a marker between a routed net
  # and a held one can not be mended by the router, which may move only the
  # first: run R88 ended with one short on M2 against a held net. The nets of
  # each marker are then released, and eco_route.tcl routes again.
  set marker_nets {}
  if {[info exists ::env(ECO_HOLD_ALL)] && $::env(ECO_HOLD_ALL) eq "1" && [file exists $results/${eco}_drc.rpt]} {
    set channel [open $results/${eco}_drc.rpt]
    foreach {-> names} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} [read $channel]] {
      foreach source $names {
        if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $marker_nets $name] < 0} {
          lappend marker_nets $name
        }
      }
    }
    close $channel
  }
  if {![llength $marker_nets]} {
    write_def $results/${eco}_scratch_routed.def
    exit 0
  }
  set channel [open $results/${eco}_release.txt a]
  puts $channel [join $marker_nets "\n"]
  close $channel
  error "eco: router markers on held nets, [llength $marker_nets] nets released: [join $marker_nets { }]"
}

# ----------------------------------------------------------------------------
# Pin without access
# ----------------------------------------------------------------------------

# A held clock wire can cover the only access points of a neighbouring pin,
# which stops the router with DRT-1231. The held leaf nets that pass within
# 0.5 um of that pin's cell are released first; upper nets of the tree are
# never released. A pin that stops the router with no held leaf nearby is
# not blocked by the tree: the wires of the regular nets on the cells within
# 2 um are then left out instead, which let runs R43 and R46 route through.
# The names go to the release list, and eco_route.tcl routes again.
proc leaf_clock {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

flush stdout
set text $message
if {[info exists ::env(SCRATCH_LOG)] && [file exists $::env(SCRATCH_LOG)]} {
  set channel [open $::env(SCRATCH_LOG)]
  set text [read $channel]
  close $channel
}
set found [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text]
if {![string match *DRT-1231* $message] || ![llength $found]} {
  error "eco: detailed route stopped: $message"
}
lassign [lrange $found end-2 end] -> inst_name pin_name

set box [[$block findInst $inst_name] getBBox]
set margin [expr {[$block getDbUnitsPerMicron] / 2}]
set x0 [expr {[$box xMin] - $margin}]
set x1 [expr {[$box xMax] + $margin}]
set y0 [expr {[$box yMin] - $margin}]
set y1 [expr {[$box yMax] + $margin}]
set released {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ne "CLOCK" || ![leaf_clock $net]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
        lappend released [$net getName]
        break
      }
    }
    if {[lindex $released end] eq [$net getName]} {
      break
    }
  }
}
set others {}
if {![llength $released]} {
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach inst [$block getInsts] {
    set other_box [$inst getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -exact $others [$net getName]] < 0} {
        lappend others [$net getName]
      }
    }
  }
}
if {![llength $released] && ![llength $others]} {
  error "eco: DRT-1231 on $inst_name/$pin_name with nothing left to release"
}
set channel [open $results/${eco}_release.txt a]
puts $channel [join [concat $released $others] "\n"]
close $channel
error "eco: DRT-1231 on $inst_name/$pin_name, clock nets released: $released, [llength $others] other nets released"
