# ============================================================================
# stage_equiv.tcl : stage database for the equivalence check
# ============================================================================

source [file dirname [info script]]/common.tcl

set stage $::env(STAGE)
read_db $results/$stage.odb

# The same renaming as final.tcl, which sign-off's netlist reading needs.
# It is repeated here rather than shared, because an edit of final.tcl
# reruns the final stage and, through the tile's views, the whole top.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "$stage: $renamed nets renamed away from instance names"

write_checkpoint ${stage}_equiv
