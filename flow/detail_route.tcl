# ============================================================================
# detail_route.tcl : detailed routing and fill
# ============================================================================

source [file dirname [info script]]/common.tcl

read_checkpoint 7_grt
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $results/8_drt_drc.rpt \
  -drc_report_iter_step 8 \
  -verbose 1

# The routed database is kept before fill, since a failed fill step
# otherwise loses the whole route (51 minutes for the tile in run R18).
write_db $results/8_drt_unfilled.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing
# to the wires above them. Each Vt needs its own fillers beside its cells.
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

set markers 0
if {[file exists $results/8_drt_drc.rpt]} {
  set channel [open $results/8_drt_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set channel [open $results/8_drt_summary.txt w]
puts $channel [format "%-22s %d" "router markers" $markers]
close $channel

write_checkpoint 8_drt
