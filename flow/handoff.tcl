# ============================================================================
# handoff.tcl : one hand-off view of a routed level
# ============================================================================

source [file dirname [info script]]/common.tcl

set out   $::env(HANDOFF_DIR)
set view  $::env(HANDOFF_VIEW)
set stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "9_final"}]

# The top is read with the tile's hand-off views, which are delivered with it.
if {[info exists ::env(TILE_VIEWS)]} {
  set macro_lefs [list $::env(TILE_VIEWS)/bfw_tile.lef]
  set macro_libs [list $::env(TILE_VIEWS)/bfw_tile_CORNER.lib]
}

read_checkpoint $stage

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef.tmp
  file rename -force $out/$design.lef.tmp $out/$design.lef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  puts "handoff: physical-only masters left out of $design.v: $physical"
  write_verilog -remove_cells $physical $out/$design.v.tmp
  file rename -force $out/$design.v.tmp $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_physical.v.tmp
  file rename -force $out/${design}_physical.v.tmp $out/${design}_physical.v
  exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# As in sign-off: parasitics first, then the mode's SDC as committed, with
# the slow and fast corners loaded so that each port's reference register
# is the one nearest the mean at both. write_sdc resolves the port budgets
# to that register, so the file needs nothing from the sign-off install.
if {$view in {func shift}} {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $results/$stage.spef
  }
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $view
  read_sdc [file dirname $flow_dir]/constraints/$design.sdc
  write_sdc -no_timestamp $out/${design}_$view.sdc.tmp
  file rename -force $out/${design}_$view.sdc.tmp $out/${design}_$view.sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc, so
# the func constraints are read without it. The tile's SDC leaves it out for
# views, and the top's sets it in every mode, so the command is held off
# while the SDC is read. The constraints as read are kept in the work folder.
set ::timing_model_views 1
set ::env(SIGNOFF_MODE) func
set_parasitics
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell
read_spef $results/$stage.spef

set work $::env(HANDOFF_WORK)
write_sdc -no_timestamp $work/${design}_$corner.sdc
set channel [open $work/${design}_$corner.sdc]
set text [read $channel]
close $channel
if {[string first set_driving_cell $text] >= 0} {
  error "the constraints of the $corner view still set a driving cell"
}

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib.tmp
file rename -force $out/${design}_$corner.lib.tmp $out/${design}_$corner.lib
