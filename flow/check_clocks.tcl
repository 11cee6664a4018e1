# ==========================================================================
# check_clocks.tcl  Clock insertion delay and skew at the slow corner
# ==========================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/stage_report.tcl
read_corners {slow}
read_db $::env(INPUT_DB)
read_slvt_views
set_thread_count $::env(NUM_CORES)

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The extraction of the route stage covers the final checkpoint too, since
# the final stage adds only fill.
if {[info exists ::env(INPUT_SPEF)] && $::env(INPUT_SPEF) ne ""} {
  read_spef $::env(INPUT_SPEF)
  set parasitics "extracted ([file tail $::env(INPUT_SPEF)])"
} else {
  # The routed wires are extracted here. Global-route estimates on a
  # routed checkpoint left clk_core about 130 ps short of extraction. The
  # extraction reaches timing only through a SPEF file.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file tempfile spef_name check_clocks.spef]
  close $spef
  write_spef $spef_name
  read_spef $spef_name
  file delete $spef_name
  set parasitics "extracted (checkpoint)"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Read after the parasitics, as sign-off reads them, because the port
# budgets count from the mean clock arrival.
read_built_constraints constraints/pfu_func.sdc

# --------------------------------------------------------------------------
# Insertion delay and skew
# --------------------------------------------------------------------------

set insertion_max $::env(INSERTION_MAX_PS)
set skew_max      $::env(SKEW_MAX_PS)
set failures {}

puts "check_clocks: slow corner, $parasitics parasitics, propagated clocks"

# Arrivals are read from the timing graph, which a slack query fills first
sta::worst_slack_cmd max
set arrivals [clock_arrivals [clock_sinks]]
foreach clock {clk_core clk_hub} {
  if {![dict exists $arrivals $clock slow]} {
    lappend failures "$clock reaches no sink"
    continue
  }
  set times [dict get $arrivals $clock slow]
  set latest ""
  set earliest ""
  dict for {pin time} $times {
    if {$latest eq "" || $time > [dict get $times $latest]} {
      set latest $pin
    }
    if {$earliest eq "" || $time < [dict get $times $earliest]} {
      set earliest $pin
    }
  }
  set insertion [dict get $times $latest]
  set skew [expr {$insertion - [dict get $times $earliest]}]

  puts [format "check_clocks: %-8s insertion %6.1f ps (limit %s), %d sinks, latest %s" \
    $clock $insertion $insertion_max [dict size $times] $latest]
  puts [format "check_clocks: %-8s skew      %6.1f ps (limit %s), earliest %s" \
    $clock $skew $skew_max $earliest]
  if {$insertion > $insertion_max} {
    lappend failures [format "%s insertion %.1f ps exceeds %s ps" $clock $insertion $insertion_max]
  }
  if {$skew > $skew_max} {
    lappend failures [format "%s skew %.1f ps exceeds %s ps" $clock $skew $skew_max]
  }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

foreach message $failures {
  puts "check_clocks: FAIL $message"
}
if {[llength $failures]} {
  puts "check_clocks: FAILED ([llength $failures])"
  exit 1
}
puts "check_clocks: PASSED"
