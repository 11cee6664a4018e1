# ==========================================================================
# timing_classes.tcl  Setup endpoints and worst core paths
# ==========================================================================

# Setup at the slow corner on sign-off's extracted parasitics, at the core
# period that CORE_PERIOD_PS gives. The SPEF is read before the SDC, as
# sign-off reads them.

source flow/setup.tcl
source flow/corners.tcl

read_corners slow
read_db $::env(INPUT_DB)
read_slvt_views
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(INPUT_SPEF)] 1]
read_spef $::env(INPUT_SPEF)
sta::set_path_divider /
read_built_constraints constraints/pfu_func.sdc
set_thread_count $::env(NUM_CORES)

set period [get_property [get_clocks clk_core] period]
puts [format "timing_classes: clk_core period %.1f ps" $period]

# --------------------------------------------------------------------------
# Endpoints
# --------------------------------------------------------------------------

# Endpoints up to SLACK_MAX_PS are listed, so that a class that meets
# timing still shows its worst slack.
set paths [find_timing_paths -path_delay max -slack_max $::env(SLACK_MAX_PS) -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set endpoints [open $::env(OUTPUT_DIR)/endpoints.tsv w]
puts $endpoints "slack_ps\tclock\tstart\tend"
foreach path $paths {
  set clock [get_full_name [get_property $path endpoint_clock]]
  puts $endpoints [format "%.1f\t%s\t%s\t%s" [get_property $path slack] $clock \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $endpoints
puts "timing_classes: [llength $paths] setup endpoints up to $::env(SLACK_MAX_PS) ps"

# --------------------------------------------------------------------------
# Worst paths in full
# --------------------------------------------------------------------------

# Each stage with its wire and cell delay, the clock trees expanded
report_checks -path_delay max -path_group clk_core -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format full_clock_expanded -fields {fanout cap slew input_pin} \
  -digits 1 > $::env(OUTPUT_DIR)/worst_paths.rpt
report_wns
report_tns
