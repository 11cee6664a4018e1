# ==========================================================================
# floorplan_picture.tcl  SVG of macros, pins, spares and cells
# ==========================================================================

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set scale 4.0
set height [expr {[$die dy] / double($dbu)}]

proc rect {box fill {stroke none} {opacity 1}} {
  global dbu scale height
  set x [expr {[$box xMin] / double($dbu) * $scale}]
  set y [expr {($height - [$box yMax] / double($dbu)) * $scale}]
  set w [expr {max(([$box xMax] - [$box xMin]) / double($dbu) * $scale, 0.5)}]
  set h [expr {max(([$box yMax] - [$box yMin]) / double($dbu) * $scale, 0.5)}]
  return [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="%s" fill-opacity="%s"/>} $x $y $w $h $fill $stroke $opacity]
}

set svg [open $::env(OUTPUT_SVG) w]
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">} \
  [expr {[$die dx] / double($dbu) * $scale}] [expr {$height * $scale}]]
puts $svg [rect $die white black]
puts $svg [rect [$block getCoreArea] "#f4f4f4" gray]

# Cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  if {[string match spare_* [$inst getName]]} {
    puts $svg [rect [$inst getBBox] red]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    puts $svg [rect [$inst getBBox] "#7799cc" none 0.5]
  }
}

# Macros, with the pin edge drawn heavy
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $svg [rect $box "#dddddd" black]
  set edge_x [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
  set x [expr {$edge_x / double($dbu) * $scale}]
  set y0 [expr {($height - [$box yMax] / double($dbu)) * $scale}]
  set y1 [expr {($height - [$box yMin] / double($dbu)) * $scale}]
  puts $svg [format {<rect x="%.1f" y="%.1f" width="4" height="%.1f" fill="darkgreen"/>} [expr {$x - 2}] $y0 [expr {$y1 - $y0}]]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu * $scale}]
  set cy [expr {($height - ([$box yMin] + [$box yMax]) / 2.0 / $dbu) * $scale}]
  regsub {\.macro$} [$inst getName] {} label
  puts $svg [format {<text x="%.1f" y="%.1f" font-size="9" text-anchor="middle" transform="rotate(-90 %.1f %.1f)">%s %s</text>} \
    $cx $cy $cx $cy $label [$inst getOrient]]
}

# Ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set color [expr {[string match smp* [$bterm getName]] ? "orange" : [string match hub* [$bterm getName]] ? "purple" : "black"}]
    puts $svg [rect [$bpin getBBox] $color $color]
  }
}

puts $svg "</svg>"
close $svg
