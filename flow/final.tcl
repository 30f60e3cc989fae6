# ============================================================================
# final.tcl : final database, netlist, parasitics and timing
# ============================================================================

source [file dirname [info script]]/common.tcl

read_checkpoint 8_drt
connect_supplies
check_supplies

# Verilog keeps nets and instances in one namespace. insert_buffer appends
# a number to the net name that it is given, and four of the strip relays'
# nets came out with the name of another relay (R61: strip_relay_11 and
# three more), which stopped sign-off's gate-level build (R64). Such a net
# takes a _net suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed away from instance names"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_checkpoint 9_final
write_def $results/9_final.def
write_verilog $results/9_final.v
write_verilog -include_pwr_gnd $results/9_final_power.v

# ----------------------------------------------------------------------------
# Extraction and timing at the slow and fast corners
# ----------------------------------------------------------------------------

set_parasitics
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/9_final.spef

set ::clock_tree_built 1
read_constraints
foreach scene [sta::scenes] {
  read_spef -corner $scene $results/9_final.spef
}

set summary $results/9_final_summary.txt
timing_summary_header $summary
timing_summary $summary "extracted"
violations_by_unit $results/9_final_units.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results/9_final_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/9_final_hold.txt
report_clock_skew -setup -digits 1 > $results/9_final_skew.txt
lassign [slvt_share] slvt cells
set channel [open $summary a]
puts $channel [format "%-22s %d of %d (%.1f%%)" "SLVT cells" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $channel
