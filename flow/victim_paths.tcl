# ==========================================================================
# victim_paths.tcl  Setup slack of the paths that the A1 victim change edits
# ==========================================================================

# The SPEF is read before the SDC, as sign-off reads them, because the
# port budgets count from the mean clock arrival.

source flow/setup.tcl
source flow/corners.tcl
read_corners {slow}
read_db $::env(INPUT_DB)
read_slvt_views
read_spef $::env(INPUT_SPEF)
read_built_constraints constraints/pfu_func.sdc

# find_timing_paths gives the worst path of each path group in turn, so its
# first path is the worst only when every path falls in one group. The
# crossings under set_max_delay form a group of their own.
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

source flow/victim_sets.tcl
set order_registers [victim_order_registers]
set enables         [victim_enables]
set write_data  [get_pins {table_unit.lane*.way[*].ram.macro/wd_in[*]}]

set report [open $::env(OUTPUT_REPORT) w]
set slacks {}
foreach {label arguments} [list \
  "victim choice to chip enable" [list -from $order_registers -to $enables] \
  "any path to chip enable"      [list -to $enables] \
  "any path to write data"       [list -to $write_data]] {
  set path [worst_path {*}$arguments]
  if {$path eq ""} {
    error "no path for $label"
  }
  set line [format "%-32s %8.1f ps  %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $report $line
  puts "victim_paths: $line"
  lappend slacks [get_property $path slack]
}

# --------------------------------------------------------------------------
# Drop paths
# --------------------------------------------------------------------------

# A1 taps each lane's staged bits, update and hit nets and runs the drop
# term to the flop of spare_status, whose D is tied in A0. The budget is the
# time from the latest tap to that flop's setup requirement, which is taken
# from a path to cfg_read_data[1]_reg (same cell, same cluster) and moved by
# the difference of their clock arrivals. Only a path launched by clk_core
# gives that requirement, so the reference query names the clock.
proc tap_arrival {net driver} {
  set db_net [[ord::get_db_block] findNet $net]
  if {$db_net eq "NULL" || $db_net eq ""} {
    error "tap net $net is missing"
  }
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[$iterm getInst] getName] ne $driver} {
        error "tap net $net is driven by [[$iterm getInst] getName], expected $driver"
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
  }
  error "tap net $net has no driver"
}

set sticky    [get_cells spare_status_flop]
set reference [get_cells {cfg_read_data[1]_reg}]
if {[llength $sticky] != 1 || [llength $reference] != 1} {
  error "spare_status_flop or cfg_read_data\[1\]_reg is missing"
}
if {[get_property $sticky ref_name] ne [get_property $reference ref_name]} {
  error "spare_status_flop and cfg_read_data\[1\]_reg differ in cell"
}
set path [worst_path -from [get_clocks clk_core] -to [get_pins {cfg_read_data[1]_reg/D}]]
if {$path eq ""} {
  error "no clk_core path to cfg_read_data\[1\]_reg/D"
}
set points [get_property $path points]
set required [expr {[get_property $path slack] + [get_property [lindex $points end] arrival]}]
set required [expr {$required - [get_property [get_pins {cfg_read_data[1]_reg/CLK}] arrival_min_rise] \
                              + [get_property [get_pins spare_status_flop/CLK] arrival_min_rise]}]

set drop_slacks {}
foreach {lane taps} {
  0 {_15894_ _22040_ _15903_ _22049_ _15882_ _22028_ _15934_ _22084_ _15943_ _22098_ _15945_ _22100_}
  1 {_16968_ _23563_ _16976_ _23571_ _16955_ _23550_ _17012_ _23610_ _17065_ _23671_ _18635_ _25871_}
} {
  set latest -1e9
  foreach {net driver} $taps {
    set latest [expr {max($latest, [tap_arrival $net $driver])}]
  }
  set budget [expr {$required - $latest}]
  set line [format "%-32s %8.1f ps  lane %d taps to spare_status_flop/D" "lane $lane drop budget" $budget $lane]
  puts $report $line
  puts "victim_paths: $line"
  lappend drop_slacks $budget
}

# --------------------------------------------------------------------------
# Tapped nets
# --------------------------------------------------------------------------

# Each net that A1 taps takes the load of a wire to a spare, so every path
# through it keeps its class's reserve. The table macros' write data lie on
# the paths of each lane's update_record and staged fix-up nets.
set tap_figures {}
foreach {class label} {victim "victim nets" lane "lane tap fan-out" status "STATUS read taps"
                        configuration "configuration taps"} {
  set worst ""
  foreach net [a1_tap_nets $class] {
    lassign [through_slack $net] slack endpoint
    if {$slack == 1e30} {
      error "no path through tapped net $net"
    }
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $net $slack $endpoint]
    }
  }
  lassign $worst net slack endpoint
  set line [format "%-32s %8.1f ps  through %s to %s" $label $slack $net $endpoint]
  puts $report $line
  puts "victim_paths: $line"
  dict set tap_figures $class $slack
}

# --------------------------------------------------------------------------
# Reserves
# --------------------------------------------------------------------------

# Each class keeps A1's measured cost on it plus a margin (plan, section on
# the A1 reserves), at the clock period that the SDC is given.
set figures [list \
  "victim choice" [lindex $slacks 0] $::env(VICTIM_RESERVE_PS) \
  "victim nets" [dict get $tap_figures victim] $::env(VICTIM_RESERVE_PS) \
  "lane tap fan-out" [dict get $tap_figures lane] $::env(TAP_RESERVE_PS) \
  "STATUS read taps" [dict get $tap_figures status] $::env(STATUS_RESERVE_PS) \
  "configuration taps" [dict get $tap_figures configuration] $::env(CONFIG_RESERVE_PS) \
  "lane 0 drop" [lindex $drop_slacks 0] $::env(DROP_RESERVE_PS) \
  "lane 1 drop" [lindex $drop_slacks 1] $::env(DROP_RESERVE_PS)]
set verdict PASSED
set detail {}
set short {}
foreach {label slack reserve} $figures {
  if {$slack < $reserve} {
    set verdict FAILED
    lappend short $label
  }
  lappend detail [format "%s %.1f of %s ps" $label $slack $reserve]
}
set period [get_property [get_clocks clk_core] period]
set verdict [format "%s (%s; clk_core %.0f ps)" $verdict [join $detail ", "] $period]
if {[llength $short]} {
  append verdict " short: [join $short {, }]"
}
puts $report "victim_paths: $verdict"
puts "victim_paths: $verdict"
close $report
if {[string match FAILED* $verdict]} {
  exit 1
}
