# ============================================================================
# eco_mend.tcl : the top's routed ECO mended where the held wiring hid rules
# ============================================================================
#
# eco_route.tcl routes the ECO's changed nets with every other net held as
# special wiring, and the router does not check corner spacing between the
# wires it routes and special wiring: 13_eco routed with 0 router markers,
# yet sign-off R105 found 170 corner-spacing errors between a changed net
# and a held one (M2 42, M3 126, M4 2), and DRC R106 the same (M2.S.6,
# M3.S.6). The tile's 12_eco had left 46 such errors (R59).
#
# Here the router's own check (drt::check_drc, eco_check.tcl) reads the
# routed DEF with every net regular. Each marker between two nets that the
# routed database before the ECO (12_vt, whose routing passed sign-off R86)
# does not hold names two nets; they are routed again as regular nets with
# their wiring, so that the router sees both and may move either, while
# every other net stays held. The check and route repeat until no counted
# new marker is left (eco_mend.py leaves end-of-line keep-out markers out of
# the count), or mend_attempts rounds have run. Run R110: 171 counted new
# markers on 13_eco, 21 after the first round, then one, between net12162
# and u_gs.cell_5327 on M4, that stayed through rounds 2 to 4 and that
# sign-off R105 had not reported on 13_eco's wiring.
#
# The timing summary here reads the SDC before the parasitics, as the
# routed ECO's did (13_eco_summary.txt); eco_vt_final.tcl reads them first.

source [file dirname [info script]]/common.tcl

set source_stage 13_eco
set stage        13_mend
set base_stage   12_vt
set mend_attempts 4
# The delivered tile's views and the raw resets' 120 ps bound, as in
# eco_top.tcl and eco_vt_final.tcl
set macro_libs [list $tile_dir/final/bfw_tile_CORNER.lib]
if {[info exists reset_hold_delay]} {
  set reset_hold_delay [expr {min($reset_hold_delay, 120)}]
}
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

proc run_check {def report log} {
  global flow_dir threads
  set ::env(CHECK_DEF) $def
  set ::env(CHECK_REPORT) $report
  exec openroad -exit -no_init -threads $threads $flow_dir/eco_check.tcl >& $log
  if {![file exists $report]} {
    error "eco_mend: no report from the check of $def, see $log"
  }
}

# Markers of the routed database before the ECO, kept while newer than it
set baseline $results/${stage}_baseline.rpt
if {![file exists $baseline] || [file mtime $baseline] < [file mtime $results/$base_stage.def]} {
  run_check $results/$base_stage.def $baseline $results/logs/${stage}_baseline.log
}

set keep    $results/${stage}_keep.txt
set release $results/${stage}_release.txt
file delete -force $keep $release
set current $results/$source_stage.def
set rounds 0
set left -1
for {set attempt 1} {1} {incr attempt} {
  set report $results/${stage}_check_$attempt.rpt
  run_check $current $report $results/logs/${stage}_check_$attempt.log
  set output [exec $python $flow_dir/eco_mend.py markers --report $report --baseline $baseline --nets $keep]
  puts $output
  set left [lindex [split [string trim $output] "\n"] end]
  if {![string is integer -strict $left]} {
    error "eco_mend: no marker count from eco_mend.py markers"
  }
  if {$left == 0 || $attempt > $mend_attempts} {
    break
  }

  # Route the nets of the new markers again, every other net held
  file delete -force $results/${stage}_drc.rpt $results/${stage}_scratch_routed.def
  for {set retry 1} {1} {incr retry} {
    exec $python $flow_dir/clock_def.py hold --all \
      --lef $kit/lef/asap7_tech_1x_201209.lef \
      --def $current \
      --guide $results/${source_stage}_repair.guide \
      --release $release \
      --out $results/${stage}_scratch.def \
      --out-guide $results/${stage}_scratch.guide \
      --held $results/${stage}_held.txt \
      --out-original $results/${stage}_original.def >@ stdout 2>@ stderr
    exec $python $flow_dir/eco_mend.py keep \
      --def $results/${stage}_scratch.def \
      --original $results/${stage}_original.def \
      --held $results/${stage}_held.txt \
      --nets $keep \
      --guide $results/${source_stage}_repair.guide \
      --out-guide $results/${stage}_scratch.guide >@ stdout 2>@ stderr
    set ::env(ECO_STAGE) $stage
    set ::env(ECO_HOLD_ALL) 1
    set ::env(SCRATCH_LOG) $results/logs/${stage}_scratch_${attempt}_$retry.log
    puts "eco_mend: round $attempt, route $retry: [line_count $keep] nets kept as regular wiring, [line_count $release] released"
    if {![catch {exec openroad -exit -no_init -threads $threads $flow_dir/eco_scratch.tcl >& $::env(SCRATCH_LOG)}]} {
      break
    }
    set channel [open $::env(SCRATCH_LOG)]
    set text [read $channel]
    close $channel
    if {$retry >= 5 || ![regexp {eco: ((DRT-1231 on \S+, clock nets released: |router markers on held nets, )[^\n]*)} $text -> stop]} {
      error "eco_mend: scratch route failed, see $::env(SCRATCH_LOG)"
    }
    puts "eco_mend: $stop"
  }
  exec $python $flow_dir/clock_def.py splice \
    --def $results/${stage}_scratch_routed.def \
    --original $results/${stage}_original.def \
    --held $results/${stage}_held.txt \
    --out $results/${stage}_routed_$attempt.def >@ stdout 2>@ stderr
  set current $results/${stage}_routed_$attempt.def
  incr rounds
}
if {$left > 0} {
  puts "eco_mend: WARNING $left new markers left after $rounds rounds"
}

# ----------------------------------------------------------------------------
# Mended database
# ----------------------------------------------------------------------------

read_views
read_def $current
set ::clock_tree_built 1
read_constraints
set_parasitics
connect_supplies
check_placement -verbose
check_supplies

write_checkpoint $stage
write_def $results/$stage.def
write_verilog $results/$stage.v
write_verilog -include_pwr_gnd $results/${stage}_power.v

foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/$stage.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $results/$stage.spef
}

set summary $results/${stage}_summary.txt
timing_summary_header $summary
timing_summary $summary "mended"
set channel [open $summary a]
puts $channel [format "%-22s %d" "mend rounds" $rounds]
puts $channel [format "%-22s %d" "nets kept as regular" [line_count $keep]]
puts $channel [format "%-22s %d" "nets released" [line_count $release]]
puts $channel [format "%-22s %d" "new markers left" $left]
close $channel
report_checks -path_delay max -group_path_count 10 -digits 1 > $results/${stage}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/${stage}_hold.txt
puts [exec cat $summary]
