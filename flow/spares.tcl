# ==========================================================================
# spares.tcl  Spare cell clusters for metal-only changes
# ==========================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)

source flow/spare_cells.tcl

# --------------------------------------------------------------------------
# Cluster sites
# --------------------------------------------------------------------------

# One cluster at mid height in every macro pin channel, and a grid of at
# most 30 um over the rest of the core.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend tables [$inst getBBox]
  }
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

set grid_pitch 30.0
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
set cluster_gates {}
foreach gate $gates {
  lappend cluster_gates $gate $copies
}
set count 0
foreach site $sites {
  lassign $site x y
  spare_cluster spare_$count $x $y $cluster_gates
  incr count
}
protect_spares
check_supply_pins
puts "spares: $count clusters, $copies of each gate"

write_db $::env(OUTPUT_DB)
