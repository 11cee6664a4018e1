# ==========================================================================
# spare_coverage.tcl  Distance from every cell to its nearest spare
# ==========================================================================

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit 25.0

# Distances run centre to centre. Each cluster holds one flop, so the
# nearest spare flop is the figure that binds.
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set flops {}
set gates {}
set cells {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    if {[string match *_flop [$inst getName]]} {
      lappend flops [centre $inst]
    } elseif {![string match *_tie [$inst getName]]} {
      lappend gates [centre $inst]
    }
  } else {
    lappend cells [list [$inst getName] {*}[centre $inst]]
  }
}
if {![llength $flops]} {
  puts "spare_coverage: FAIL no spare flops"
  exit 1
}

proc nearest {x y points} {
  set best 1e9
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

set worst_flop 0.0
set worst_gate 0.0
set worst_name ""
set beyond 0
foreach cell $cells {
  lassign $cell name x y
  set to_flop [nearest $x $y $flops]
  set to_gate [nearest $x $y $gates]
  if {$to_flop > $worst_flop} {
    set worst_flop $to_flop
    set worst_name $name
  }
  set worst_gate [expr {max($worst_gate, $to_gate)}]
  if {$to_flop > $limit || $to_gate > $limit} {
    incr beyond
  }
}

puts [format "spare_coverage: %d clusters, %.2f%% of cell area" [llength $flops] [expr {100 * $spare_area / $cell_area}]]
puts [format "spare_coverage: farthest cell %.1f um from a spare flop (%s), %.1f um from a spare gate" $worst_flop $worst_name $worst_gate]
if {$beyond} {
  puts "spare_coverage: FAIL $beyond cells lie beyond $limit um"
  exit 1
}
puts "spare_coverage: PASSED"
