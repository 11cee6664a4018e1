# ==========================================================================
# region_density.tcl  Cell area and density of each floorplan region
# ==========================================================================

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# --------------------------------------------------------------------------
# Region edges from the macros
# --------------------------------------------------------------------------

# The table rows span x from their west to their east macro edge. The
# centre band lies between the rows, the queue column holds the queue
# macros, and the east band splits into the ranker strip west of the
# queue macros and the ring strip east of them.
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set middle  [expr {($core_y0 + $core_y1) / 2}]
set table_x0 $core_x1
set table_x1 $core_x0
set queue_x0 $core_x1
set queue_x1 $core_x0
set band_y0 $core_y0
set band_y1 $core_y1
set macro_area 0.0
set queue_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set macro_area [expr {$macro_area + $area}]
  if {[$master getName] eq "fakeram_256x64"} {
    set table_x0 [expr {min($table_x0, $x0)}]
    set table_x1 [expr {max($table_x1, $x1)}]
    if {[um [$box yMin]] < $middle} {
      set band_y0 [expr {max($band_y0, [um [$box yMax]])}]
    } else {
      set band_y1 [expr {min($band_y1, [um [$box yMin]])}]
    }
  } else {
    set queue_x0 [expr {min($queue_x0, $x0)}]
    set queue_x1 [expr {max($queue_x1, $x1)}]
    set queue_area [expr {$queue_area + $area}]
  }
}
set height [expr {$core_y1 - $core_y0}]
set row_width [expr {$table_x1 - $table_x0}]

# Free area of each region: its box less the macros in it
set regions [list \
  west     [expr {($table_x0 - $core_x0) * $height}] \
  centre   [expr {$row_width * ($band_y1 - $band_y0)}] \
  rows     [expr {$row_width * ($height - $band_y1 + $band_y0) - ($macro_area - $queue_area)}] \
  ranker   [expr {($queue_x0 - $table_x1) * $height}] \
  queue    [expr {($queue_x1 - $queue_x0) * $height - $queue_area}] \
  ring     [expr {($core_x1 - $queue_x1) * $height}]]

proc region_of {x y} {
  global table_x0 table_x1 queue_x0 queue_x1 band_y0 band_y1
  if {$x < $table_x0} {
    return west
  } elseif {$x < $table_x1} {
    return [expr {$y > $band_y0 && $y < $band_y1 ? "centre" : "rows"}]
  } elseif {$x < $queue_x0} {
    return ranker
  } elseif {$x < $queue_x1} {
    return queue
  }
  return ring
}

# --------------------------------------------------------------------------
# Cell area by region
# --------------------------------------------------------------------------

# Fill and decap cells are left out, as in the utilization check
set cells {}
foreach {name free} $regions {
  dict set cells $name 0.0
}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set region [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  dict set cells $region [expr {[dict get $cells $region] + $area}]
  set total [expr {$total + $area}]
}

set free_total 0.0
foreach {name free} $regions {
  set free_total [expr {$free_total + $free}]
}
puts [format "region_density: core %.3f x %.3f um, centre band y %.2f to %.2f, rows x %.2f to %.2f, queue x %.2f to %.2f" \
  [expr {$core_x1 - $core_x0}] $height [expr {$band_y0 - $core_y0}] [expr {$band_y1 - $core_y0}] \
  [expr {$table_x0 - $core_x0}] [expr {$table_x1 - $core_x0}] [expr {$queue_x0 - $core_x0}] [expr {$queue_x1 - $core_x0}]]
puts [format "region_density: %-8s %10s %10s %8s" region "cells um2" "free um2" density]
foreach {name free} $regions {
  puts [format "region_density: %-8s %10.1f %10.1f %7.1f%%" $name [dict get $cells $name] $free \
    [expr {100.0 * [dict get $cells $name] / $free}]]
}
puts [format "region_density: %-8s %10.1f %10.1f %7.1f%%" block $total $free_total [expr {100.0 * $total / $free_total}]]
