# ==========================================================================
# victim_paths.tcl  Setup slack of the paths that the A1 victim change edits
# ==========================================================================

source flow/setup.tcl
source flow/corners.tcl
read_corners {slow}
read_db $::env(INPUT_DB)
read_slvt_views
read_built_constraints constraints/pfu_func.sdc
read_spef $::env(INPUT_SPEF)

# The victim choice starts at each lane's order and staged registers, read
# and forwarded, and reaches the table macros only at their chip enables.
set order_registers [get_cells {
  table_unit.lane*.way_order[*]_reg table_unit.lane*.way_staged[*]_reg
  table_unit.lane*.forward_below[*]_reg table_unit.lane*.forward_not_above[*]_reg
  table_unit.lane*.forward_same_reg table_unit.lane*.written_mask[*]_reg
  table_unit.lane*.written_staged[*]_reg}]
set enables     [get_pins {table_unit.lane*.way[*].ram.macro/ce_in}]
set write_data  [get_pins {table_unit.lane*.way[*].ram.macro/wd_in[*]}]

set report [open $::env(OUTPUT_REPORT) w]
set slacks {}
foreach {label arguments} [list \
  "victim choice to chip enable" [list -from $order_registers -to $enables] \
  "any path to chip enable"      [list -to $enables] \
  "any path to write data"       [list -to $write_data]] {
  set path [lindex [find_timing_paths {*}$arguments -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "no path for $label"
  }
  set line [format "%-32s %8.1f ps  %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $report $line
  puts "victim_paths: $line"
  lappend slacks [get_property $path slack]
}

# A1 adds gates from spares up to 25 um away to the victim choice, so A0
# keeps a reserve of setup slack there.
set reserve $::env(VICTIM_RESERVE_PS)
set victim_slack [lindex $slacks 0]
if {$victim_slack < $reserve} {
  set verdict [format "FAILED (victim choice %.1f ps, reserve %s ps)" $victim_slack $reserve]
} else {
  set verdict [format "PASSED (victim choice %.1f ps, reserve %s ps)" $victim_slack $reserve]
}
puts $report "victim_paths: $verdict"
puts "victim_paths: $verdict"
close $report
if {[string match FAILED* $verdict]} {
  exit 1
}
