# ==========================================================================
# place.tcl  Global placement, scan stitching, detailed placement
# ==========================================================================

source flow/setup.tcl
read_slow_corner
read_db $::env(INPUT_DB)
set_wire_parasitics
read_constraints constraints/pfu_func.sdc
set_flow_dont_use

set_routing_layers -signal M2-M7 -clock M4-M7

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

# The target density stays above the share of free row area that the
# cells already take, or the placer refuses to start.
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set density [expr {max($::env(PLACE_DENSITY), $cell_area / $row_area + 0.10)}]
global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven
write_db $::env(STAGE_DIR)/3_1_global.odb

source flow/spares_targeted.tcl

# --------------------------------------------------------------------------
# Scan chains and electrical repair
# --------------------------------------------------------------------------

source flow/scan_stitch.tcl

# Synthesis leaves one tie cell of each kind for the whole block. Each load
# gets its own, placed beside it.
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# Scan enable reaches every scan flop and clock gate. Its case value is
# lifted here, so that the port gets a buffer and repair builds its tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
check_constraints

# --------------------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(OUTPUT_DB)
