# ============================================================================
# eco_route.tcl : ECO routing with the clock tree's wires held
# ============================================================================

source [file dirname [info script]]/common.tcl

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
set release $results/12_eco_release.txt
# ECO_ROUTED=1 takes a scratch route that has already finished, newer than
# its input, in place of routing again (after a stop between the route and
# the splice).
set routed $results/12_eco_scratch_routed.def
set reuse [expr {[info exists ::env(ECO_ROUTED)] && $::env(ECO_ROUTED) eq "1" && [file exists $routed] &&
                 [file mtime $routed] > [file mtime $results/12_eco_scratch.def]}]
if {!$reuse} {
  file delete -force $results/12_eco_drc.rpt $routed
}
for {set attempt 1} {!$reuse} {incr attempt} {
  exec $python $flow_dir/clock_def.py hold \
    --lef $kit/lef/asap7_tech_1x_201209.lef \
    --def $results/12_eco_repair.def \
    --guide $results/12_eco_repair.guide \
    --release $release \
    --out $results/12_eco_scratch.def \
    --out-guide $results/12_eco_scratch.guide \
    --held $results/12_eco_held.txt \
    --routed $results/9_final.def \
    --out-original $results/12_eco_repair_clock.def >@ stdout 2>@ stderr

  set ::env(SCRATCH_LOG) $results/logs/12_eco_scratch_$attempt.log
  puts "eco: scratch route, attempt $attempt, [line_count $release] nets released"
  if {![catch {exec openroad -exit -no_init -threads $threads $flow_dir/eco_scratch.tcl >& $::env(SCRATCH_LOG)}]} {
    break
  }
  set channel [open $::env(SCRATCH_LOG)]
  set text [read $channel]
  close $channel
  if {$attempt >= 5 || ![regexp {eco: (DRT-1231 on \S+, clock nets released: [^\n]*)} $text -> stop]} {
    error "eco: scratch route failed, see $::env(SCRATCH_LOG)"
  }
  puts "eco: $stop"
}

exec $python $flow_dir/clock_def.py splice \
  --def $results/12_eco_scratch_routed.def \
  --original $results/12_eco_repair_clock.def \
  --held $results/12_eco_held.txt \
  --out $results/12_eco_routed.def >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Patched database
# ----------------------------------------------------------------------------

read_views
read_def $results/12_eco_routed.def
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

write_checkpoint 12_eco
write_def $results/12_eco.def
write_verilog $results/12_eco.v

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------

foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/12_eco.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $results/12_eco.spef
}

# The repair's lines come first and its counts last, as in one session.
set summary $results/12_eco_summary.txt
set channel [open $results/12_eco_repair_summary.txt]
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
if {[file exists $results/12_eco_drc.rpt]} {
  set channel [open $results/12_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set channel [open $summary a]
puts $channel [join $counts "\n"]
puts $channel [format "%-22s %d" "held clock nets" [line_count $results/12_eco_held.txt]]
puts $channel [format "%-22s %d" "released nets" [line_count $release]]
puts $channel [format "%-22s %d" "router markers" $markers]
close $channel
report_checks -path_delay max -group_path_count 10 -digits 1 > $results/12_eco_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/12_eco_hold.txt
