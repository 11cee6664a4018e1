# ==========================================================================
# case_cell_moved.tcl  Bad case: one rewired spare cell moved by a site
# ==========================================================================

read_db $::env(INPUT_DB)

set inst [[ord::get_db_block] findInst $::env(MOVED_CELL)]
if {$inst eq "NULL"} {
  error "no cell $::env(MOVED_CELL)"
}
# The spares are FIRM, which odb refuses to move, so the status is lifted
# for the move alone.
set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 54}] $y
$inst setPlacementStatus $status
puts "[$inst getName]: moved from ($x, $y) to ([expr {$x + 54}], $y)"

write_db $::env(OUTPUT_DB)
