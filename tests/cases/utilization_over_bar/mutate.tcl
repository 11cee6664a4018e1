# ==========================================================================
# mutate.tcl  Core shrunk to one point above the outline's bar
# ==========================================================================

# The core shrinks about its centre, aspect kept, until the cells and
# macros fill one point more than UTIL_MAX, the bar of the outline under
# test. The utilization check must report the utilization.

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set scale  [expr {sqrt($area / (($::env(UTIL_MAX) + 1.0) / 100.0) / (double([$core dx]) * [$core dy]))}]
set half_x [expr {int($scale * [$core dx] / 2)}]
set half_y [expr {int($scale * [$core dy] / 2)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
$block setCoreArea [odb::new_Rect [expr {$centre_x - $half_x}] [expr {$centre_y - $half_y}] \
  [expr {$centre_x + $half_x}] [expr {$centre_y + $half_y}]]
puts [format "core scaled by %.4f for a bar of %s%%" $scale $::env(UTIL_MAX)]

write_db $::env(OUTPUT_DB)
