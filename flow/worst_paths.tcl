# ==========================================================================
# worst_paths.tcl  Five worst paths of each clock at one corner
# ==========================================================================

# Setup is read at the slow corner and hold at the fast one, each in a
# session of its own, because with both corners loaded the tool gives the
# fast corner slow cell delays. The SPEF is read before the SDC, as
# sign-off reads them, because the port budgets count from the mean clock
# arrival, which moves with the extracted wires.

source flow/setup.tcl
source flow/corners.tcl

set check $::env(CHECK)
switch $check {
  setup   { set corner slow; set side max }
  hold    { set corner fast; set side min }
  default { error "worst_paths: CHECK must be setup or hold, not $check" }
}

read_corners [list $corner]
read_db $::env(INPUT_DB)
read_slvt_views
read_spef $::env(INPUT_SPEF)
read_built_constraints constraints/pfu_func.sdc
set_thread_count $::env(NUM_CORES)

set clocks     {clk_core clk_hub}
set path_count 5

# --------------------------------------------------------------------------
# Clock pins of the launching cells
# --------------------------------------------------------------------------

# Registers and macros alike. A path from an input port has none.
set launch_pins {}
foreach pin [all_registers -clock_pins] {
  dict set launch_pins [get_full_name [$pin instance]] $pin
}
foreach pin [get_pins -quiet {*/clk */wclk */rclk}] {
  dict set launch_pins [get_full_name [$pin instance]] $pin
}

# Every register and macro of the block takes the rising edge. The fall
# arrival at a clock pin is half a period later and is never used.
proc clock_arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

# --------------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------------

# Path objects are read out before any other timing query, because a pin
# arrival query frees them.
set paths {}
foreach clock $clocks {
  set found [find_timing_paths -path_group $clock -path_delay $side -group_path_count $path_count \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $found]} {
    error "worst_paths: no $check path to $clock"
  }
  set rank 0
  foreach path $found {
    incr rank
    set points {}
    foreach point [get_property $path points] {
      lappend points [list [get_property $point pin] [get_property $point arrival]]
    }
    lappend paths [dict create clock $clock rank $rank slack [get_property $path slack] \
      capture_pin [get_property $path endpoint_clock_pin] points $points]
  }
}

# --------------------------------------------------------------------------
# Path figures
# --------------------------------------------------------------------------

# A stage is kept as {delay name}
proc larger {stage delay name} {
  if {$stage eq "" || $delay > [lindex $stage 0]} {
    return [list $delay $name]
  }
  return $stage
}

proc cell_name {pin} {
  set cell [$pin instance]
  return "[get_full_name $cell] ([get_property $cell ref_name])"
}

# The launch side of the clock is late for setup and early for hold, the
# capture side the other way round.
proc path_figures {path side} {
  global launch_pins
  set other  [expr {$side eq "max" ? "min" : "max"}]
  set points [dict get $path points]
  set start  [lindex $points 0 0]
  set end    [lindex $points end 0]

  set launch ""
  set start_name [get_full_name [$start instance]]
  if {[dict exists $launch_pins $start_name]} {
    set launch [clock_arrival [dict get $launch_pins $start_name] $side]
  }
  set capture ""
  set capture_pin [dict get $path capture_pin]
  if {$capture_pin ne "NULL" && $capture_pin ne ""} {
    set capture [clock_arrival $capture_pin $other]
  }

  # Each pair of points is a wire when it ends on an input pin and a cell
  # when it ends on an output pin. The launching register's clock to
  # output delay counts as a cell, not as logic depth.
  set depth 0
  set cell ""
  set wire ""
  set previous ""
  foreach point $points {
    lassign $point pin arrival
    if {$previous eq ""} {
      if {$launch ne ""} {
        set cell [larger $cell [expr {$arrival - $launch}] [cell_name $pin]]
      }
    } elseif {[get_property $pin direction] eq "output"} {
      incr depth
      set cell [larger $cell [expr {$arrival - $previous}] [cell_name $pin]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set wire [larger $wire [expr {$arrival - $previous}] \
        [expr {[llength $net] ? [get_full_name $net] : [get_full_name $pin]}]]
    }
    set previous $arrival
  }

  set data [expr {$launch eq "" ? "" : $previous - $launch}]
  set skew [expr {$launch eq "" || $capture eq "" ? "" : $capture - $launch}]
  return [dict create slack [dict get $path slack] depth $depth data $data skew $skew \
    start [get_full_name $start] end [get_full_name $end] cell [stage_text $cell] wire [stage_text $wire]]
}

proc stage_text {stage} {
  if {$stage eq ""} {
    return "-"
  }
  return [format "%.1f %s" {*}$stage]
}

proc picoseconds {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set rows {}
foreach path $paths {
  lappend rows [list [dict get $path clock] [dict get $path rank] [path_figures $path $side]]
}

set headings {clock rank "slack (ps)" depth "data (ps)" "skew (ps)" start end "largest cell (ps)" "largest wire (ps)"}
set table [list $headings]
foreach row $rows {
  lassign $row clock rank figures
  lappend table [list $clock $rank \
    [picoseconds [dict get $figures slack]] [dict get $figures depth] \
    [picoseconds [dict get $figures data]] [picoseconds [dict get $figures skew]] \
    [dict get $figures start] [dict get $figures end] [dict get $figures cell] [dict get $figures wire]]
}

set widths {}
foreach column [lindex $table 0] {
  lappend widths 0
}
foreach line $table {
  set index 0
  foreach cell $line {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}

set report [open $::env(OUTPUT_REPORT) w]
puts $report [format "%s: %s paths at the %s corner (%s), parasitics of %s, propagated clocks" \
  [file tail $::env(INPUT_DB)] $check $corner [dict get $corner_tags $corner] [file tail $::env(INPUT_SPEF)]]
puts $report "Depth counts the cells after the start point. Data runs from the launching clock pin,"
puts $report "and skew is the capturing clock arrival less the launching one."
puts $report ""
foreach line $table {
  set cells {}
  set index 0
  foreach cell $line {
    # Figures are right aligned, names left
    if {$index in {1 2 3 4 5}} {
      lappend cells [format "%*s" [lindex $widths $index] $cell]
    } else {
      lappend cells [format "%-*s" [lindex $widths $index] $cell]
    }
    incr index
  }
  puts $report [string trimright [join $cells "  "]]
}
close $report

foreach row $rows {
  lassign $row clock rank figures
  puts [format "worst_paths: %s %s %d slack %s ps, depth %d, cell %s, wire %s" $check $clock $rank \
    [picoseconds [dict get $figures slack]] [dict get $figures depth] [dict get $figures cell] [dict get $figures wire]]
}
