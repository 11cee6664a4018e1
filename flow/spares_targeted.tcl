# ==========================================================================
# spares_targeted.tcl  Spare clusters beside the A1 victim and STATUS logic
# ==========================================================================

# Sourced by place.tcl after global placement, because the sites follow
# the placed logic. Kinds and counts come from the routed A1 trial and are
# derived in the plan.

source flow/spare_cells.tcl

proc centroid {insts} {
  global dbu
  if {![llength $insts]} {
    error "spares: no cell to place a cluster beside"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $insts] / $dbu}] [expr {$sum_y / [llength $insts] / $dbu}]]
}

# --------------------------------------------------------------------------
# Lane victim and write-enable logic
# --------------------------------------------------------------------------

# A lane's cluster goes beside the cells that drive its four chip enables
# (SPARE_LANE_ANCHOR unset or "enables", the first outline's rule), or
# beside the cells that drive the lane's nets that A1 taps, read from the
# A1 ECO's own table ("taps"). A lane's order logic can settle in the pin
# channel of one pair of its ways and its enable drivers in the other's,
# some 45 um apart; the A1 gates then belong beside the order logic, whose
# nets they tap and whose loads they take over (plan, section 7.7).
set lane_anchor [expr {[info exists ::env(SPARE_LANE_ANCHOR)] ? $::env(SPARE_LANE_ANCHOR) : "enables"}]
if {$lane_anchor ni {enables taps}} {
  error "spares: SPARE_LANE_ANCHOR must be enables or taps, not $lane_anchor"
}
if {$lane_anchor eq "taps"} {
  source flow/victim_sets.tcl
}
set lane_gates {INVx1 6 AO22x1 12 NOR2x1 6 NAND2x1 3 AOI22x1 2 OAI22x1 2 BUFx4f 2}
foreach lane {0 1} {
  set drivers {}
  if {$lane_anchor eq "taps"} {
    foreach {role net driver} [a1_net_table] {
      if {![string match lane$lane.* $role]} continue
      set inst [$block findInst $driver]
      if {$inst eq "NULL" || $inst eq ""} {
        error "spares: $driver, the driver of $role, is missing"
      }
      lappend drivers $inst
    }
  } else {
    foreach way {0 1 2 3} {
      set ram [$block findInst "table_unit.lane$lane.way\\\[$way\\\].ram.macro"]
      if {$ram eq "NULL" || $ram eq ""} {
        error "spares: lane $lane way $way table is missing"
      }
      foreach iterm [[[$ram findITerm ce_in] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
    }
  }
  set site [free_place {*}[centroid $drivers]]
  if {$site eq ""} {
    error "spares: no free site beside lane $lane"
  }
  spare_cluster spare_lane$lane {*}$site $lane_gates
  puts [format "spares: spare_lane%d at %.1f %.1f" $lane {*}$site]
}

# --------------------------------------------------------------------------
# STATUS register
# --------------------------------------------------------------------------

# Beside the read data bit that STATUS.RECORD_DROPPED uses and the
# configuration write that clears it
set status_cells {}
foreach name {cfg_read_data\\[1\\]_reg cfg_status\\[0\\]_reg cfg_status\\[1\\]_reg
              config_unit/cfg_valid_reg config_unit/cfg_write_reg config_unit/cfg_write_data\\[1\\]_reg} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "spares: $name is missing"
  }
  lappend status_cells $inst
}
set site [free_place {*}[centroid $status_cells]]
if {$site eq ""} {
  error "spares: no free site beside STATUS"
}
spare_cluster spare_status {*}$site {AO22x1 8 NOR2x1 8 INVx1 3 NAND2x1 3 AOI22x1 2 OAI22x1 2 BUFx4f 2}
puts [format "spares: spare_status at %.1f %.1f" {*}$site]

protect_spares
