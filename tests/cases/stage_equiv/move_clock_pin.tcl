# ============================================================================
# move_clock_pin.tcl : one gated register moved onto the ungated clock
# ============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock source of each register
# ----------------------------------------------------------------------------

# The first clock gate above a net, through buffers and inverters, or the
# port that drives it.
proc clock_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [clock_source [$input getNet]]
      }
    }
  }
  return port
}

set sources {}
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[string match ICG* [[$inst getMaster] getName]] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  if {![dict exists $sources [$net getName]]} {
    dict set sources [$net getName] [clock_source $net]
  }
  lappend registers [list [$inst getName] [$net getName] [dict get $sources [$net getName]]]
}

# ----------------------------------------------------------------------------
# Move
# ----------------------------------------------------------------------------

# The first register by name behind a gate, onto the clock net of the first
# register fed from the port.
set gated ""
set ungated ""
foreach register [lsort -index 0 $registers] {
  lassign $register name net source
  if {$source eq "port" && $ungated eq ""} {
    set ungated $net
  } elseif {$source ne "port" && $gated eq ""} {
    set gated $register
  }
}
if {$gated eq "" || $ungated eq ""} {
  error "no gated and ungated register pair found"
}

lassign $gated name net source
set clock [[$block findInst $name] findITerm CLK]
$clock disconnect
$clock connect [$block findNet $ungated]
puts "moved $name/CLK from $net (behind $source) to $ungated"

write_db $::env(OUT_ODB)
