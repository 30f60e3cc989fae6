# ============================================================================
# eco_check.tcl : the router's own rule check on a routed DEF (eco_mend.tcl)
# ============================================================================
#
# A session of its own reads CHECK_DEF with every net as a regular net and
# runs the detailed router's design rule check (drt::check_drc) over the whole
# die, writing its markers to CHECK_REPORT. eco_mend.tcl compares them with
# the markers of the routed database that the ECO started from.

source [file dirname [info script]]/common.tcl

read_lefs
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
if {[$block getGCellGrid] eq "NULL"} {
  error "eco_check: $::env(CHECK_DEF) has no GCELLGRID"
}
set die [$block getDieArea]
set report $::env(CHECK_REPORT)
file delete -force $report
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report.tmp -marker_name eco_check
set category [$block findMarkerCategory eco_check]
set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {![file exists $report.tmp]} {
  if {$count > 0} {
    error "eco_check: $count markers but no report"
  }
  close [open $report.tmp w]
}
file rename -force $report.tmp $report
puts "eco_check: $count markers in $::env(CHECK_DEF)"
