# ==========================================================================
# mutate.tcl  South pairs in the reversed orientation order
# ==========================================================================

# The south row read as "MX and R180" in order: the west member MX and the
# east member R180, so both pin edges face away from the channel. The
# floorplan check must reject it.

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  switch [$inst getOrient] {
    R180 { set orient MX }
    MX   { set orient R180 }
    default { continue }
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  set moved [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$moved xMin]}] [expr {2 * $y - [$moved yMin]}]
  $inst setPlacementStatus FIRM
}

write_db $::env(OUTPUT_DB)
