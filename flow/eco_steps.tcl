# ==========================================================================
# eco_steps.tcl  Slack and power line after each ECO step
# ==========================================================================

# Setup at the slow corner, hold at the fast corner and standard-cell power
# at the typical corner, at the tool's default activity. The power figure
# compares one step with the next; the workload's figure comes from
# sign-off. The tool gives the whole design first and the macros fifth.
proc step_line {step} {
  set groups [sta::design_power [sta::find_scene typical]]
  set cells   [expr {([lindex $groups 3] - [lindex $groups 19]) * 1e3}]
  set leakage [expr {([lindex $groups 2] - [lindex $groups 18]) * 1e3}]
  puts [format "eco step: %-22s setup %7.1f ps  hold %6.1f ps  cells %8.3f mW (leakage %.4f mW)" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $cells $leakage]
}
