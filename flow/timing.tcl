# ==========================================================================
# timing.tcl  Slow-corner timing report of a placed checkpoint
# ==========================================================================

source flow/setup.tcl
read_slow_corner
read_db $::env(INPUT_DB)
set_wire_parasitics
set mode $::env(MODE)
read_constraints constraints/pfu_$mode.sdc
estimate_parasitics -placement
if {$mode eq "func"} {
  check_constraints
}

# --------------------------------------------------------------------------
# Slack by path group
# --------------------------------------------------------------------------

proc group_slack {group side} {
  sta::redirect_string_begin
  report_checks -path_group [list $group] -path_delay $side -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint
  set text [sta::redirect_string_end]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

set report [open $::env(REPORT_DIR)/timing_$mode.txt w]
puts $report "mode $mode, slow corner (SS 0.63 V 100 C), placement parasitics, ideal clocks"
puts $report ""
puts $report [format "%-14s %-6s %10s %12s %8s" group check "WNS (ps)" "TNS (ps)" failing]
foreach group [sta::path_group_names] {
  foreach side {max min} {
    lassign [group_slack $group $side] worst total failing
    if {$worst eq ""} continue
    puts $report [format "%-14s %-6s %10.1f %12.1f %8d" $group [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $failing]
  }
}
close $report

sta::redirect_file_append_begin $::env(REPORT_DIR)/timing_$mode.txt
puts ""
foreach clock {clk_core clk_hub} {
  report_checks -path_group $clock -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
