# ==========================================================================
# spare_cells.tcl  Spare cluster construction and row placement
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# --------------------------------------------------------------------------
# Free places
# --------------------------------------------------------------------------

set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu) - 2.0}] [expr {[$box yMin] / double($dbu) - 2.0}] \
                         [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMax] / double($dbu) + 2.0}]]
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

# --------------------------------------------------------------------------
# Rows and fixed cells
# --------------------------------------------------------------------------

# Only fixed cells (taps, earlier spares) block a cluster. Cells that the
# placer may still move make room for it in detailed placement.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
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

# --------------------------------------------------------------------------
# Clusters
# --------------------------------------------------------------------------

proc master_area {name} {
  global db dbu
  set master [$db findMaster ${name}_ASAP7_75t_R]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# One tie cell, one scan flop on clk_core and the gates of the list
# (cell and copies), placed in two rows from 2.5 um left of the site. Gate
# inputs are tied low. The flop is stitched into a chain by placement.
proc spare_cluster {prefix x y gates} {
  global block db dbu
  set x [expr {int($x * $dbu)}]
  set y [expr {int($y * $dbu)}]
  set cells {}

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  lappend cells $tie

  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] ${prefix}_flop]
  [$flop findITerm CLK] connect [[$block findBTerm clk_core] getNet]
  [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
  [$flop findITerm D] connect $tie_net
  lappend cells $flop

  foreach {gate copies} $gates {
    for {set copy 0} {$copy < $copies} {incr copy} {
      set name ${prefix}_[string tolower [regsub {x\d+f?$} $gate {}]]_$copy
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
}

# Gates are kept from repair once their supplies are connected. Flops stay
# free, because the tree builder stops on a protected sink.
proc protect_spares {} {
  global block
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
