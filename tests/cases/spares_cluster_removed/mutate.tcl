# ==========================================================================
# mutate.tcl  Spare clusters around the core centre removed
# ==========================================================================

# Every spare of each cluster whose flop lies within 40 um of the core
# centre is deleted, which leaves the cells there beyond 25 um of a spare.
# The spare coverage check must reject the placed design.

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

set clusters {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  set box [$inst getBBox]
  if {hypot([$box xMin] - $centre_x, [$box yMin] - $centre_y) < 40 * $dbu} {
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    lappend clusters $cluster
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster] && $cluster in $clusters} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed cells of [join $clusters {, }]"

write_db $::env(OUTPUT_DB)
