# ==========================================================================
# route.tcl  Global and detailed routing of signals on M2 to M7
# ==========================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/stage_report.tcl
read_corners {slow fast}
read_db $::env(INPUT_DB)
set_wire_parasitics
set_wire_rc -clock -layer M5
read_built_constraints constraints/pfu_func.sdc
set_flow_dont_use
set_thread_count $::env(NUM_CORES)
set reports $::env(STAGE_DIR)/reports

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# M1 carries the cell pins and rails, M8 and M9 the power mesh
set_routing_layers -signal M2-M7 -clock M4-M7

# The lower layers keep more room for pin access beside the macro channels
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30

global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose

set ::parasitics "global route"
estimate_parasitics -global_routing
report_stage 5_1_global_route {slow fast}

# --------------------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------------------

# Detailed routing took about 10 ps of hold at the fast corner, so repair
# leaves that much. The repair stage on the extracted wires takes the rest.
set hold_margin 10
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                 HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells

# As after the trees, hold is judged and repaired with scan enable free
proc worst_slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  return [list $setup $hold]
}

lassign [worst_slacks] setup_slack hold_slack
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]

  # Cells moved by legalisation are routed again
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental.rpt
  estimate_parasitics -global_routing

  # A delay cell of the hold pass is timed with its routed wire only here.
  # One that drives a shared net far from its driver can make the other
  # branch late (an HB4 driving 40 um to a table address pin left -28 ps),
  # so setup is repaired once more on the new routes.
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental.rpt
    estimate_parasitics -global_routing
  }
  check_placement -verbose
  report_stage 5_2_global_route_repaired {slow fast}
}
write_db $::env(STAGE_DIR)/5_1_global_route.odb

# Detailed routing starts only from a design that is nearly met, as it
# takes most of the run and fixes no timing.
lassign [worst_slacks] setup_slack hold_slack
puts "route: after global route, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
if {$setup_slack < $::env(ROUTE_SETUP_FLOOR_PS) || $hold_slack < $::env(ROUTE_HOLD_FLOOR_PS)} {
  error "timing too far from met for detailed routing"
}

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# The technology LEF states no antenna rules, so the check is expected to
# be clean. A violation is repaired with jumpers, since the kit has no
# diode cell.
if {[check_antennas -report_file $reports/5_antenna.rpt] > 0} {
  repair_antennas -jumper_only -iterations 3
  check_antennas -report_file $reports/5_antenna_repaired.rpt
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -output_drc $reports/5_route_drc.rpt \
  -save_guide_updates -verbose 1

set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set drc [open $reports/5_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
puts "route: $violations violations after detailed route"

# Extraction drops the router's patches, so the database is written first
write_db $::env(OUTPUT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/5_route.spef

# The kit has one set of extraction rules, read for each corner
read_spef -corner slow $::env(STAGE_DIR)/5_route.spef
read_spef -corner fast $::env(STAGE_DIR)/5_route.spef
set ::parasitics "extracted"
report_stage 5_route {slow fast}
