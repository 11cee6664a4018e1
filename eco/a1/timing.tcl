# ==========================================================================
# timing.tcl  Extracted timing of the routed A1 design at one corner
# ==========================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/stage_report.tcl
source eco/a1/compare.tcl

set corner $::env(CORNER)
read_corners [list $corner]
read_db $::env(INPUT_DB)
read_slvt_views
set_wire_parasitics

# The SPEF is read before the SDC, as sign-off reads them, because the port
# budgets count from the mean clock arrival.
read_spef -corner $corner $::env(INPUT_SPEF)
read_built_constraints constraints/pfu_func.sdc
set ::parasitics "extracted"

set block [ord::get_db_block]
set changed [changed_nets [read_reference $::env(REFERENCE_DB)] $block]
set report [open $::env(OUTPUT_REPORT) w]
set failures {}

proc line {text} {
  global report
  puts $report $text
  puts "timing: $text"
}

# Slack of the worst path of a query, or "none". find_timing_paths gives
# the worst path of each path group in turn, so the least slack is taken
# over all of them.
proc worst {side args} {
  set path ""
  foreach found [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$path eq "" || [get_property $found slack] < [get_property $path slack]} {
      set path $found
    }
  }
  if {$path eq ""} {
    return [list none "" ""]
  }
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc slack_text {slack} {
  if {$slack eq "none"} {
    return "none"
  }
  return [format %.1f $slack]
}

# --------------------------------------------------------------------------
# Whole design
# --------------------------------------------------------------------------

# The stage report goes to reports/ beside this one, with the full paths
set ::env(STAGE_DIR) [file dirname [file dirname $::env(OUTPUT_REPORT)]]
report_stage a1_final_$corner [list $corner]

line "A1 routed, $corner corner, extracted parasitics, propagated clocks, functional mode"
line ""
line [format "%-10s %-6s %10s" group check "WNS (ps)"]
foreach group {clk_core clk_hub} {
  foreach side {max min} {
    set slack [lindex [group_slack $group $side $corner] 0]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    line [format "%-10s %-6s %10.1f" $group $check $slack]
    if {$slack < 0} {
      lappend failures "$group $check $slack ps"
    }
  }
}

# --------------------------------------------------------------------------
# Paths through the A1 logic
# --------------------------------------------------------------------------

set sticky_d [get_pins -of_objects [get_nets dropped_next] -filter "direction == input"]
if {[llength $sticky_d] != 1} {
  error "dropped_next does not end at one flop"
}

line ""
line [format "%-34s %10s %10s  %s" path "setup (ps)" "hold (ps)" "worst setup path"]
foreach {label arguments} [list \
  "lane 0 victim to chip enables" [list -through [get_nets {lane0.victim_order_* lane0.n_victim_order_*}] \
                                    -to [get_pins {table_unit.lane0.way[*].ram.macro/ce_in}]] \
  "lane 1 victim to chip enables" [list -through [get_nets {lane1.victim_order_* lane1.n_victim_order_*}] \
                                    -to [get_pins {table_unit.lane1.way[*].ram.macro/ce_in}]] \
  "lane 0 drop to sticky flop"    [list -through [get_nets lane0.record_dropped] -to $sticky_d] \
  "lane 1 drop to sticky flop"    [list -through [get_nets lane1.record_dropped] -to $sticky_d] \
  "W1C clear to sticky flop"      [list -through [get_nets dropped_clear] -to $sticky_d] \
  "STATUS read"                   [list -through [get_nets read_data_1_a1]]] {
  lassign [worst max {*}$arguments] setup from to
  lassign [worst min {*}$arguments] hold
  if {$setup eq "none" || $hold eq "none"} {
    error "no path for $label"
  }
  line [format "%-34s %10.1f %10.1f  %s to %s" $label $setup $hold $from $to]
  if {$setup < 0 || $hold < 0} {
    lappend failures "$label [format {%.1f %.1f} $setup $hold] ps"
  }
}

# --------------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------------

# Worst slew and load against their limits as the check reports them, and
# the worst setup and hold slack of any path through the net. The tie-low
# nets are constant and carry no timing.
line ""
line [format "%-26s %5s %9s %9s %9s %9s %10s %10s" net pins "slew (ps)" limit "load (fF)" limit "setup (ps)" "hold (ps)"]
foreach name [lsort [dict keys $changed]] {
  set net [get_nets $name]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -verbose -net $net
  set checks [sta::redirect_string_end]
  set tie [expr {[llength [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"] \
    -filter "ref_name =~ TIE*"]] > 0}]
  if {$tie} {
    line [format "%-26s %5d %9s" $name [llength [get_pins -of_objects $net]] "tie"]
    continue
  }
  if {![regexp {max slew\s+(\S+)\s+slew\s+(\S+)} $checks -> slew_limit slew]
      || ![regexp {max capacitance\s+(\S+)\s+capacitance\s+(\S+)} $checks -> cap_limit cap]} {
    error "no slew or load check on $name"
  }
  lassign [worst max -through $net] setup
  lassign [worst min -through $net] hold
  line [format "%-26s %5d %9.1f %9.1f %9.2f %9.2f %10s %10s" $name [llength [get_pins -of_objects $net]] \
    $slew $slew_limit $cap $cap_limit [slack_text $setup] [slack_text $hold]]
  if {$slew > $slew_limit || $cap > $cap_limit} {
    lappend failures "$name slew $slew ps, load $cap fF"
  }
}

close $report
if {[llength $failures]} {
  error "timing: [join $failures {; }]"
}
