# ============================================================================
# ir.tcl : static drop of a level's grid at full load
# ============================================================================

source [file dirname [info script]]/common.tcl

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "9_final"}]
read_checkpoint $stage
read_constraints
set_parasitics
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# IR_LOAD_SCALE multiplies every power (1.25 for the summed check), and
# IR_TAG names the run's files.
set load_scale [expr {[info exists ::env(IR_LOAD_SCALE)] ? $::env(IR_LOAD_SCALE) : 1.0}]
set tag [expr {[info exists ::env(IR_TAG)] ? "11_ir_$::env(IR_TAG)" : "11_ir"}]

# ----------------------------------------------------------------------------
# Full-load power
# ----------------------------------------------------------------------------

# The planned density is spread over the die: each tile takes its outline's
# share, each SRAM its enabled power, and the top's cells the rest in
# proportion to their area.
set die [$block getDieArea]
set die_area [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]
set total_power [expr {$load_scale * $power_density * $die_area * 1e-6}]
if {![info exists sram_power]} {
  set sram_power 0.0
}

set tiles {}
set srams {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "bfw_tile"} {
    lappend tiles $inst $area
  } elseif {[$master getName] eq "fakeram_256x128"} {
    lappend srams $inst
  } elseif {[$master isCore] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst $area
    set cell_area [expr {$cell_area + $area}]
  }
}
set tile_power 0.0
foreach {inst area} $tiles {
  set power [expr {$load_scale * $power_density * $area * 1e-6}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set tile_power [expr {$tile_power + $power}]
}
foreach inst $srams {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$load_scale * $sram_power}]
}
set sram_total [expr {[llength $srams] * $load_scale * $sram_power}]
set logic_power [expr {$total_power - $tile_power - $sram_total}]
foreach {inst area} $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_power * $area / $cell_area}]
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Checkerboard at the bump pitch, VDD where the row and column indices add
# up even, each bump a source as wide as its pad on the M9 straps. A level
# without bumps is fed at its supply pins.
set bumps {VDD 0 VSS 0}
set sources {VDD {} VSS {}}
if {[info exists bump_pitch]} {
set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set columns [expr {int(floor(([$die dx] / double($dbu)) / $bump_pitch))}]
set rows [expr {int(floor(([$die dy] / double($dbu)) / $bump_pitch))}]
set x_start [expr {$x0 + (([$die dx] / double($dbu)) - ($columns - 1) * $bump_pitch) / 2}]
set y_start [expr {$y0 + (([$die dy] / double($dbu)) - ($rows - 1) * $bump_pitch) / 2}]
foreach net {VDD VSS} {
  set location($net) [open $results/${tag}_$net.loc w]
  dict set sources $net [list -vsrc $results/${tag}_$net.loc]
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    puts $location($net) [format "%.3f, %.3f, %.1f, %.3f" \
      [expr {$x_start + $column * $bump_pitch}] [expr {$y_start + $row * $bump_pitch}] $pad_size $voltage]
    dict incr bumps $net
  }
}
foreach net {VDD VSS} {
  close $location($net)
}
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set channel [open $results/${tag}_summary.txt w]
puts $channel [format "%-28s %s" "database" $stage]
puts $channel [format "%-28s %.2f" "load scale" $load_scale]
puts $channel [format "%-28s %.1f" "die area (um2)" $die_area]
puts $channel [format "%-28s %.1f" "full-load power (mW)" [expr {1e3 * $total_power}]]
puts $channel [format "%-28s %.1f / %.1f / %.1f" "tiles / SRAMs / logic (mW)" \
  [expr {1e3 * $tile_power}] [expr {1e3 * $sram_total}] [expr {1e3 * $logic_power}]]
puts $channel [format "%-28s %d / %d" "bumps VDD / VSS" [dict get $bumps VDD] [dict get $bumps VSS]]
foreach net {VDD VSS} {
  analyze_power_grid -net $net {*}[dict get $sources $net] \
    -voltage_file $results/${tag}_$net.voltage.csv -error_file $results/${tag}_$net.errors.txt
  # Worst drop at the tiles' pins, the SRAMs' pins and the level's own cells.
  set worst {tiles 0.0 srams 0.0 cells 0.0}
  set tile_names [lmap {inst area} $tiles {$inst getName}]
  set sram_names [lmap inst $srams {$inst getName}]
  set file [open $results/${tag}_$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {![string is double -strict $voltage]} {
      error "unread line in $results/${tag}_$net.voltage.csv: $line"
    }
    set name [string map {\\ {}} [lindex $fields 0]]
    set kind [expr {$name in $tile_names ? "tiles" : ($name in $sram_names ? "srams" : "cells")}]
    set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    dict set worst $kind [expr {max([dict get $worst $kind], $drop)}]
  }
  close $file
  foreach {kind label} {tiles "tile pins" srams "SRAM pins" cells "cells"} {
    if {$kind eq "tiles" && ![llength $tiles] || $kind eq "srams" && ![llength $srams]} {
      continue
    }
    set drop [dict get $worst $kind]
    puts $channel [format "%-28s %6.2f mV %6.2f%% (level share %.1f%%)" "worst drop $net, $label" \
      [expr {1e3 * $drop}] [expr {100 * $drop / $supply_voltage}] $drop_share]
  }
}
close $channel
