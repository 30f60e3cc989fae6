# ============================================================================
# cap_limits.tcl : outputs near their Liberty capacitance limit
# ============================================================================
#
# Sourced by eco_electrical.tcl, which splits the nets of such outputs, and
# by eco_route.tcl, which counts them again after the capacitance ECO's
# route (stage 13_eco).

# Each output pin's max_capacitance (fF) from the kit's slow LVT Liberty, by
# cell stem and pin. The kit gives the three flavours and the slow and fast
# corners the same limits (AOI21x1: 23.04 fF in each).
proc read_cap_limits {} {
  global kit
  set limits {}
  foreach file [glob $kit/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] {
    if {[string match *.gz $file]} {
      set channel [open "|gzip -dc $file"]
    } else {
      set channel [open $file]
    }
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set cell [regsub {_ASAP7_75t_(L|R|SL)$} $name ""]
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set pin $name
      } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([\d.]+)} $line -> value]} {
        dict set limits $cell/$pin $value
      }
    }
    close $channel
  }
  if {[dict size $limits] < 100} {
    error "eco_electrical: [dict size $limits] capacitance limits read from the kit's Liberty"
  }
  return $limits
}

# {pin_name limit worst_cap} of each output over cap_share of its limit
proc cap_candidates {} {
  global cap_limits cap_share block
  set found {}
  set unlisted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      set key "[regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}]/[[$iterm getMTerm] getName]"
      if {![dict exists $cap_limits $key]} {
        incr unlisted
        continue
      }
      set limit [dict get $cap_limits $key]
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        continue
      }
      set worst 0.0
      foreach scene [sta::scenes] {
        set worst [expr {max($worst, 1e15 * [$sta_net capacitance [sta::find_scene $scene] max])}]
      }
      if {$worst > $cap_share * $limit} {
        lappend found [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $limit $worst]
      }
    }
  }
  puts "eco_electrical: $unlisted outputs without a limit in the kit's Liberty"
  return $found
}
