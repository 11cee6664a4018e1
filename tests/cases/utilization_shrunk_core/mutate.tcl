# ==========================================================================
# mutate.tcl  Core outline narrowed by 5% on the east side
# ==========================================================================

# The core loses 5% of its width while its height stays, so its aspect
# falls about 4% below 1.5:1. The utilization check must report the
# aspect.

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set core [$block getCoreArea]
set x_max [expr {[$core xMax] - int(0.05 * [$core dx])}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $x_max [$core yMax]]
puts "core east edge moved from [$core xMax] to $x_max"

write_db $::env(OUTPUT_DB)
