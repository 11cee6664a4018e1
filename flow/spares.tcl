# ==========================================================================
# spares.tcl  Spare cell clusters for metal-only changes
# ==========================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Cluster sites
# --------------------------------------------------------------------------

# One cluster at mid height in every macro pin channel, and a grid of at
# most 30 um over the rest of the core.
set grid_pitch 30.0
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set keepouts {}
set tables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu) - 2.0}] [expr {[$box yMin] / double($dbu) - 2.0}] \
                         [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMax] / double($dbu) + 2.0}]]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend tables $box
  }
}

proc blocked {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
      return 1
    }
  }
  return 0
}

proc free_place {x y} {
  global core_x0 core_y0 core_x1 core_y1
  for {set radius 0} {$radius <= 24} {incr radius 2} {
    foreach dx [list 0 -$radius $radius] {
      foreach dy [list 0 -$radius $radius] {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {$px < $core_x0 + 3 || $px > $core_x1 - 6 || $py < $core_y0 + 1 || $py > $core_y1 - 2} continue
        if {![blocked $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  return ""
}

set sites {}
foreach west $tables {
  foreach east $tables {
    set gap [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
    if {$gap > 4.5 && $gap < 20.0 && [$east yMin] == [$west yMin]} {
      lappend sites [list [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}] \
                          [expr {([$west yMin] + [$west yMax]) / 2.0 / $dbu}]]
    }
  }
}

set columns [expr {int(ceil(($core_x1 - $core_x0) / $grid_pitch))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $grid_pitch))}]
set step_x  [expr {($core_x1 - $core_x0) / $columns}]
set step_y  [expr {($core_y1 - $core_y0) / $rows}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $step_y}]
    # A point under a macro moves to the nearest free place, so that the
    # cells along the macro edges keep a spare within reach.
    set moved [free_place $x $y]
    if {$moved ne ""} {
      lappend sites $moved
    }
  }
}

# --------------------------------------------------------------------------
# Cluster contents
# --------------------------------------------------------------------------

# AO22 serves as a mux. The copies of each gate are chosen so that spares
# take about 2% of the cell area.
set gates {NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 INVx1 BUFx2}

proc master_area {name} {
  global db dbu
  set master [$db findMaster ${name}_ASAP7_75t_R]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set gate_area 0.0
foreach gate $gates {
  set gate_area [expr {$gate_area + [master_area $gate]}]
}
set fixed_area [expr {[master_area SDFHx1] + [master_area TIELOx1]}]
set copies [expr {max(1, int(round((0.02 * $cell_area / [llength $sites] - $fixed_area) / $gate_area)))}]

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Cells go left to right along the row nearest the site, stepping over the
# taps. They are fixed so that placement flows around them.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc occupied {x0 x1 y} {
  global taken
  if {![dict exists $taken $y]} {
    return ""
  }
  foreach span [dict get $taken $y] {
    lassign $span left right
    if {$left < $x1 && $x0 < $right} {
      return $right
    }
  }
  return ""
}

proc place_near {inst x y} {
  global row_spans dbu taken
  set width [[$inst getMaster] getWidth]
  set site 54
  set candidates {}
  foreach span $row_spans {
    lassign $span row_y row_x0 row_x1 orient
    if {$row_x1 - $row_x0 < 4 * $width} continue
    set clamped [expr {min(max($x, $row_x0), $row_x1 - 4 * $width)}]
    lappend candidates [list [expr {abs($row_y - $y) + abs($clamped - $x)}] $row_y $orient $row_x0 $row_x1 $clamped]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance row_y orient row_x0 row_x1 clamped
    set left [expr {$row_x0 + (($clamped - $row_x0) / $site) * $site}]
    while {[set blocker [occupied $left [expr {$left + $width}] $row_y]] ne ""} {
      set left [expr {$row_x0 + (($blocker - $row_x0 + $site - 1) / $site) * $site}]
    }
    if {$left + $width > $row_x1} continue
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $left [expr {$left + $width}]]
    return [expr {$left + $width}]
  }
  error "no free row near spare site [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

set clock      [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach site $sites {
  lassign $site x y
  set prefix spare_$count
  set x [expr {int($x * $dbu)}]
  set y [expr {int($y * $dbu)}]
  set cells {}

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  lappend cells $tie

  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] ${prefix}_flop]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm D] connect $tie_net
  lappend cells $flop

  foreach gate $gates {
    for {set copy 0} {$copy < $copies} {incr copy} {
      set name ${prefix}_[string tolower [regsub {x\d+$} $gate {}]]_$copy
      set inst [odb::dbInst_create $block [$db findMaster ${gate}_ASAP7_75t_R] $name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  set half [expr {[llength $cells] / 2}]
  set left_x [expr {$x - 2500}]
  set step 0
  foreach inst $cells {
    set row_y [expr {$step < $half ? $y : $y + 270}]
    if {$step == $half} {
      set left_x [expr {$x - 2500}]
    }
    set left_x [place_near $inst $left_x $row_y]
    incr step
  }
  incr count
}
# Gates are kept from repair once their supplies are connected. The flop
# stays free, because the tree builder stops on a protected sink.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
check_supply_pins
puts "spares: $count clusters, $copies of each gate"

write_db $::env(OUTPUT_DB)
