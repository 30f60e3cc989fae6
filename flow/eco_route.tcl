# ============================================================================
# eco_route.tcl : ECO routing with the clock tree's wires held
# ============================================================================

source [file dirname [info script]]/common.tcl

# The ECO stage routed here: 12_eco after eco_repair.tcl, or 13_eco after
# eco_electrical.tcl. Each wrote its checkpoint, DEF and guides as
# STAGE_repair. Held clock nets that lost their wires in the repair take
# them from the routed database's DEF (ECO_ROUTED_DEF, 9_final's by default).
set eco [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "12_eco"}]
set routed_def [expr {[info exists ::env(ECO_ROUTED_DEF)] ? $::env(ECO_ROUTED_DEF) : "9_final.def"}]
set ::env(ECO_STAGE) $eco
# ECO_HOLD_ALL=1 holds every routed net as special wiring, not only the
# clock nets, so that the router routes only the nets whose wires the ECO
# destroyed (13_eco: with the clock nets alone held, the router still
# routed every net and stopped on DRT-1231 at scan-enable pins 20 to 80 um
# from the edit in five attempts, run R85).
# New cells' boxes (eco_electrical.tcl), whose crossing held nets are released
set boxes [expr {[file exists $results/${eco}_boxes.txt] ? [list --boxes $results/${eco}_boxes.txt] : {}}]
set hold_all [expr {[info exists ::env(ECO_HOLD_ALL)] && $::env(ECO_HOLD_ALL) eq "1" ? {--all} : {}}]

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]

proc line_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  return [expr {$text eq "" ? 0 : [llength [split $text "\n"]]}]
}

# ----------------------------------------------------------------------------
# Detailed route in a scratch session
# ----------------------------------------------------------------------------

# Every clock net that kept its wires is routed as special wiring, which the
# router cannot rip up. Kept as regular nets, the tree's upper nets were
# rerouted by the router's repair passes although no clock wire had been
# destroyed (clknet_0_core_clk_regs 14.1 to 31.1 fF, u_sched.cell_891
# clocked 170 ps late, setup -299.8 ps in run R46).

# The release list belongs to the repair's checkpoint and is kept between
# runs of this step, so a retry starts from the nets already released.
set release $results/${eco}_release.txt
# ECO_ROUTED=1 takes a scratch route that has already finished, newer than
# its input, in place of routing again (after a stop between the route and
# the splice).
set routed $results/${eco}_scratch_routed.def
set reuse [expr {[info exists ::env(ECO_ROUTED)] && $::env(ECO_ROUTED) eq "1" && [file exists $routed] &&
                 [file mtime $routed] > [file mtime $results/${eco}_scratch.def]}]
if {!$reuse} {
  file delete -force $results/${eco}_drc.rpt $routed
}
for {set attempt 1} {!$reuse} {incr attempt} {
  exec $python $flow_dir/clock_def.py hold \
    --lef $kit/lef/asap7_tech_1x_201209.lef \
    --def $results/${eco}_repair.def \
    --guide $results/${eco}_repair.guide \
    --release $release \
    --out $results/${eco}_scratch.def \
    --out-guide $results/${eco}_scratch.guide \
    --held $results/${eco}_held.txt \
    --routed $results/$routed_def \
    --out-original $results/${eco}_repair_clock.def {*}$hold_all {*}$boxes >@ stdout 2>@ stderr

  set ::env(SCRATCH_LOG) $results/logs/${eco}_scratch_$attempt.log
  puts "eco: scratch route, attempt $attempt, [line_count $release] nets released"
  if {![catch {exec openroad -exit -no_init -threads $threads $flow_dir/eco_scratch.tcl >& $::env(SCRATCH_LOG)}]} {
    break
  }
  set channel [open $::env(SCRATCH_LOG)]
  set text [read $channel]
  close $channel
  if {$attempt >= 5 || ![regexp {eco: ((DRT-1231 on \S+, clock nets released: |router markers on held nets, )[^\n]*)} $text -> stop]} {
    error "eco: scratch route failed, see $::env(SCRATCH_LOG)"
  }
  puts "eco: $stop"
}

exec $python $flow_dir/clock_def.py splice \
  --def $results/${eco}_scratch_routed.def \
  --original $results/${eco}_repair_clock.def \
  --held $results/${eco}_held.txt \
  --out $results/${eco}_routed.def >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Patched database
# ----------------------------------------------------------------------------

read_views
read_def $results/${eco}_routed.def
set ::clock_tree_built 1
read_constraints
set_parasitics

set fillers {}
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend fillers [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose
check_supplies

write_checkpoint $eco
write_def $results/$eco.def
write_verilog $results/$eco.v
write_verilog -include_pwr_gnd $results/${eco}_power.v

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------

foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/$eco.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $results/$eco.spef
}

# The repair's lines come first and its counts last, as in one session.
set summary $results/${eco}_summary.txt
set channel [open $results/${eco}_repair_summary.txt]
set counts {}
set lines {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {[regexp {^(changed cells|rerouted nets)} $line]} {
    lappend counts $line
  } else {
    lappend lines $line
  }
}
close $channel
set channel [open $summary w]
puts $channel [join $lines "\n"]
close $channel
timing_summary $summary "after eco"

set markers 0
if {[file exists $results/${eco}_drc.rpt]} {
  set channel [open $results/${eco}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set channel [open $summary a]
puts $channel [join $counts "\n"]
puts $channel [format "%-22s %d" "held clock nets" [line_count $results/${eco}_held.txt]]
puts $channel [format "%-22s %d" "released nets" [line_count $release]]
puts $channel [format "%-22s %d" "router markers" $markers]
close $channel
report_checks -path_delay max -group_path_count 10 -digits 1 > $results/${eco}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/${eco}_hold.txt

# ----------------------------------------------------------------------------
# Outputs near their capacitance limit, after the capacitance ECO
# ----------------------------------------------------------------------------

if {$eco eq "13_eco"} {
  source $flow_dir/cap_limits.tcl
  set block [ord::get_db_block]
  set cap_share [expr {[info exists electrical_cap_share] ? $electrical_cap_share : 0.97}]
  set cap_limits [read_cap_limits]
  set left [cap_candidates]
  set channel [open $results/${eco}_electrical.txt a]
  puts $channel "after the route: [llength $left] outputs over [expr {100 * $cap_share}]% of their limit"
  foreach entry $left {
    puts $channel "  $entry"
  }
  close $channel
  lassign [slvt_share] slvt cells
  set channel [open $summary a]
  puts $channel [format "%-22s %d" "outputs over share" [llength $left]]
  puts $channel [format "%-22s %d of %d (%.1f%%)" "SLVT cells" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  close $channel
}
