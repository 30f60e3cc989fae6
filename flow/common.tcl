# ============================================================================
# common.tcl : kit views and checks shared by every stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set kit      $::env(PLATFORM_DIR)
set design   $::env(DESIGN_NAME)
set results  $::env(RESULTS_DIR)
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# Corners by name and Liberty corner. A stage that repairs hold loads slow
# and fast together (CORNERS); a timing view is written with one (CORNER).
set corner_libs {slow SS fast FF typical TT}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners [lindex [dict filter $corner_libs value $::env(CORNER)] 0]
} else {
  set corners slow
}
set corner [dict get $corner_libs [lindex $corners 0]]

source $flow_dir/$design.tcl
source $kit/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_lefs {} {
  global kit macro_lefs

  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit/lef/fakeram_256x128.lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc read_views {} {
  global kit corners corner_libs macro_libs

  read_lefs
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach name $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
    set lib_corner [dict get $corner_libs $name]
    foreach vt {L R SL} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_*.lib*]]
        read_liberty {*}$scene [lindex $files 0]
      }
    }
    # The SRAM has a typical view only, read at every corner.
    read_liberty {*}$scene $kit/lib/NLDM/fakeram_256x128.lib
    foreach lib $macro_libs {
      read_liberty {*}$scene [string map [list CORNER $lib_corner] $lib]
    }
  }
}

proc read_checkpoint {name} {
  global results
  read_views
  read_db $results/$name.odb
}

proc write_checkpoint {name} {
  global results
  write_db $results/$name.odb.tmp
  file rename -force $results/$name.odb.tmp $results/$name.odb
}

# A level's layer_rc, fitted to the routed extraction, replaces the kit's
# estimate layer by layer: {M2 {resistance capacitance} V1 resistance ...}
proc set_parasitics {} {
  global kit layer_rc
  source $kit/setRC.tcl
  if {[info exists layer_rc]} {
    foreach {layer values} $layer_rc {
      if {[string match V* $layer]} {
        set_layer_rc -via $layer -resistance $values
      } else {
        set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
      }
    }
  }
}

# Wire and via resistance of one corner scaled by factor, from the kit's
# values and the level's layer_rc
proc scale_resistance {corner factor} {
  global kit layer_rc
  set values {}
  set channel [open $kit/setRC.tcl]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      dict set values $layer [list $r $c]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer r]} {
      dict set values $layer $r
    }
  }
  close $channel
  if {[info exists layer_rc]} {
    foreach {layer value} $layer_rc {
      dict set values $layer $value
    }
  }
  if {![dict size $values]} {
    error "no layer RC found in $kit/setRC.tcl"
  }
  dict for {layer value} $values {
    if {[string match V* $layer]} {
      set_layer_rc -via $layer -resistance [expr {$value * $factor}] -corner $corner
    } else {
      set_layer_rc -layer $layer -resistance [expr {[lindex $value 0] * $factor}] \
        -capacitance [lindex $value 1] -corner $corner
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every SDC name must match an object: a warning that a name was not found
# stops the stage.
proc read_constraints {{sdc ""}} {
  global flow_dir design
  if {$sdc eq ""} {
    set sdc [file dirname $flow_dir]/constraints/$design.sdc
  }
  set ::unmatched_names {}
  if {[info commands ::sta::sta_warn_flow] eq ""} {
    rename ::sta::sta_warn ::sta::sta_warn_flow
    proc ::sta::sta_warn {id message} {
      if {[string match "*not found*" $message]} {
        lappend ::unmatched_names $message
      }
      ::sta::sta_warn_flow $id $message
    }
  }
  read_sdc $sdc
  if {[llength $::unmatched_names]} {
    error "SDC names that match nothing: [join $::unmatched_names {; }]"
  }

  # The flow leaves scan_en free, which the SDC holds in each mode, so that
  # it gets a buffer tree and the shift paths get hold repair. Its own
  # paths switch only in the shift mode, so the flow bounds them by that
  # mode's period (10 ns) less its 40% input budget, not by the functional
  # period. test_mode stays held: freed, it puts the raw reset on every
  # register at the functional period. Timing views keep the mode's values.
  if {![info exists ::timing_model_views] || !$::timing_model_views} {
    unset_case_analysis [get_ports scan_en]
    set_max_delay 6000 -from [get_ports scan_en]
  }

  # In func the raw resets have no hold check, but in shift they are tester
  # inputs counted from the registers' mean arrival, and the first stage of
  # the core reset synchronizer missed hold there by 187.5 ps at SS (run
  # R50), since the flow times func alone. Where a level sets
  # reset_hold_delay (ps), the flow holds each raw reset's path to at least
  # that delay, without clock latency, so that hold repair lengthens it;
  # func bounds the same path to one period less the 455 ps budget.
  global reset_hold_delay async_inputs
  if {[info exists reset_hold_delay] && (![info exists ::timing_model_views] || !$::timing_model_views)} {
    foreach port $async_inputs {
      unset_path_exceptions -hold -from [get_ports $port]
      set_min_delay -ignore_clock_latency -from [get_ports $port] $reset_hold_delay
    }
  }

  # A level may cap the fan-out that repair_design leaves on a net. The
  # flow sets it after each reading of the SDC; sign-off reads none.
  global max_fanout
  if {[info exists max_fanout] && (![info exists ::timing_model_views] || !$::timing_model_views)} {
    set_max_fanout $max_fanout [current_design]
  }
}

# An endpoint without a constraint, or a clock that reaches no register,
# stops the stage.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -generated_clocks -loops > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    error "constraint check failed, see $report:\n[string range $text 0 2000]"
  }
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# A level may name delay cells (hold_cells) for hold repair alone, since the
# dont-use list bars every *xp* cell elsewhere. A repair that runs out of
# buffers keeps those it has placed, and the remaining misses stand in the
# stage's summary.
proc repair_hold {} {
  global hold_margin hold_cells hold_setup_margin
  # Repair prunes its buffer list to a few drive strengths, which leaves the
  # delay cells out (7,115 BUFx2 on the top's tree in a trial, against 2,388
  # HB4xp67 with pruning off).
  set cells [expr {[info exists hold_cells] ? $hold_cells : {}}]
  if {[llength $cells]} {
    unset_dont_use [get_lib_cells $cells]
    set_opt_config -disable_buffer_pruning true
  }
  set setup [expr {[info exists hold_setup_margin] ? [list -setup_margin $hold_setup_margin] : {}}]
  set status [catch {repair_timing -hold -hold_margin $hold_margin {*}$setup -max_buffer_percent 10} message]
  if {[llength $cells]} {
    set_dont_use [get_lib_cells $cells]
    set_opt_config -disable_buffer_pruning false
  }
  if {$status} {
    puts "hold repair stopped: $message"
  }
}

# Legalization searches 500 sites by 100 rows (about 27 um) by default. A
# cell that finds no site there (one accumulator cell after the top's repair,
# DPL-0036) is searched for again over 150 um across and 100 um up.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "legalization retried over 150 um: $message"
    detailed_placement -max_displacement {150 100}
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

# Every supply pin of every instance must sit on a supply net.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] unconnected supply pins, first: [lrange $open 0 9]"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro lies inside the core, on the manufacturing grid, and overlaps
# no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

# Setup and hold slack at every loaded corner, in ps, one line a corner.
proc timing_summary {path label} {
  set channel [open $path a]
  foreach scene [sta::scenes] {
    set handle [sta::find_scene $scene]
    puts $channel [format "%-22s %-6s %10.1f %12.1f %10.1f %12.1f" $label $scene \
      [expr {1e12 * [sta::worst_slack_scene $handle max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle max]}] \
      [expr {1e12 * [sta::worst_slack_scene $handle min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle min]}]]
  }
  close $channel
}

proc timing_summary_header {path} {
  set channel [open $path w]
  puts $channel [format "%-22s %-6s %10s %12s %10s %12s" step corner "setup wns" "setup tns" "hold wns" "hold tns"]
  close $channel
}

# The unit of a cell or pin name: its path down to the first u_ level.
proc unit_of {name} {
  set path [split $name .]
  set depth [lsearch -glob [lrange $path 0 end-1] {u_*}]
  if {$depth < 0} {
    return "(top)"
  }
  return [join [lrange $path 0 $depth] .]
}

# Failing setup endpoints by unit, with the worst slack of each.
proc violations_by_unit {path {paths 5000}} {
  report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format end -digits 1 > $path.tmp
  set channel [open $path.tmp]
  set text [read $channel]
  close $channel
  file delete $path.tmp
  set units {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+)} $line -> endpoint slack]} {
      continue
    }
    set unit [unit_of [regsub {/[^/]+$} $endpoint {}]]
    dict incr units "$unit count"
    if {$slack < -45} {
      dict incr units "$unit over45"
    }
    if {![dict exists $units "$unit worst"] || $slack < [dict get $units "$unit worst"]} {
      dict set units "$unit worst" $slack
    }
  }
  set channel [open $path w]
  puts $channel [format "%-32s %10s %14s %12s" unit failing "below -45 ps" "worst (ps)"]
  set ranked {}
  foreach unit [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]] {
    lappend ranked [list [dict get $units "$unit worst"] $unit]
  }
  foreach entry [lsort -real -index 0 $ranked] {
    set unit [lindex $entry 1]
    set over [expr {[dict exists $units "$unit over45"] ? [dict get $units "$unit over45"] : 0}]
    puts $channel [format "%-32s %10d %14d %12.1f" $unit [dict get $units "$unit count"] $over [dict get $units "$unit worst"]]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# Weak drives, the flop without a scan twin, and cells placed only by the
# flow's own steps.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DHL* DLL*}

proc slvt_share {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

# Repair may take SLVT freely. Past the cap, the SLVT cells with the most
# slack go back to LVT until the share is under it.
set slvt_cap 0.27

proc limit_slvt_share {} {
  global slvt_cap
  lassign [slvt_share] slvt cells
  set excess [expr {$slvt - int($slvt_cap * $cells)}]
  if {$excess <= 0} {
    return 0
  }
  set ranked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name]} {
      continue
    }
    set slack 1e30
    set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend ranked [list $slack $inst [string range $name 0 end-2]L]
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} {
      break
    }
    lassign $entry slack inst lvt
    set master [[ord::get_db] findMaster $lvt]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
  return $swapped
}
