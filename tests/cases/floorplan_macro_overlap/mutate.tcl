# ==========================================================================
# mutate.tcl  Queue macro moved onto its twin
# ==========================================================================

# The lower queue half is moved 10 um north, onto the upper half, and left
# fixed. The floorplan check must reject the overlap.

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend queues $inst
  }
}
set lower [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $queues] 0]
set box [$lower getBBox]
$lower setPlacementStatus PLACED
$lower setLocation [$box xMin] [expr {[$box yMin] + 10 * [$block getDbUnitsPerMicron]}]
$lower setPlacementStatus FIRM

write_db $::env(OUTPUT_DB)
