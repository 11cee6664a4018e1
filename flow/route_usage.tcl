# ==========================================================================
# route_usage.tcl  Global-route track usage on a grid of tiles
# ==========================================================================

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tile  [expr {int($::env(TILE_UM) * $dbu)}]

# --------------------------------------------------------------------------
# Track supply
# --------------------------------------------------------------------------

# Signals route on M2 to M7. A tile offers its side length divided by each
# layer's pitch in tracks, less nothing for the grid straps, so the figure
# compares regions and outlines rather than giving the router's capacity.
set layers {M2 M3 M4 M5 M6 M7}
set tracks_per_um 0.0
foreach name $layers {
  set layer [[ord::get_db_tech] findLayer $name]
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / [$layer getPitch]}]
}
set columns [expr {int(ceil([$die dx] / double($tile)))}]
set rows    [expr {int(ceil([$die dy] / double($tile)))}]
set supply  [expr {$tracks_per_um * ($tile / double($dbu)) * ($tile / double($dbu))}]

# --------------------------------------------------------------------------
# Guide demand
# --------------------------------------------------------------------------

# Each guide of a routed net on a signal layer uses one track along its
# length: its area over its narrow side.
set demand {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni $layers} continue
    set box [$guide getBox]
    set width [expr {min([$box dx], [$box dy])}]
    if {$width <= 0} continue
    for {set column [expr {[$box xMin] / $tile}]} {$column * $tile < [$box xMax] && $column < $columns} {incr column} {
      for {set row [expr {[$box yMin] / $tile}]} {$row * $tile < [$box yMax] && $row < $rows} {incr row} {
        set x0 [expr {max([$box xMin], $column * $tile)}]
        set x1 [expr {min([$box xMax], ($column + 1) * $tile)}]
        set y0 [expr {max([$box yMin], $row * $tile)}]
        set y1 [expr {min([$box yMax], ($row + 1) * $tile)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set used [expr {double($x1 - $x0) * ($y1 - $y0) / $width / $dbu}]
        if {[dict exists $demand $column,$row]} {
          set used [expr {$used + [dict get $demand $column,$row]}]
        }
        dict set demand $column,$row $used
      }
    }
  }
}

# --------------------------------------------------------------------------
# Map
# --------------------------------------------------------------------------

# North row first, so that the map reads as the layout
puts [format "route_usage: %d x %d tiles of %s um, track length used per tile in percent of M2 to M7" \
  $columns $rows $::env(TILE_UM)]
set peak 0.0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    set used [expr {[dict exists $demand $column,$row] ? [dict get $demand $column,$row] : 0.0}]
    set percent [expr {100.0 * $used / $supply}]
    set peak [expr {max($peak, $percent)}]
    append line [format "%4.0f" $percent]
  }
  puts "route_usage: $line"
}
puts [format "route_usage: peak tile %.0f%%" $peak]
