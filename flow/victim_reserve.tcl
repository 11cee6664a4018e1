# ==========================================================================
# victim_reserve.tcl  Setup reserves of the A1 paths in the ECO stage
# ==========================================================================

# Sourced by eco.tcl after the threshold recovery. A1 adds gates to the
# victim choice, from each lane's order registers to the table macros' chip
# enables, and loads each net that it taps with a wire to a spare, so A0
# keeps a reserve of setup slack on both classes (victim-paths). The
# recovery leaves their cells alone, but the tree and the placement can
# still take the reserve away. Each logic cell on a path below its class's
# reserve and a few picoseconds more takes the next faster threshold of the
# same footprint (RVT to LVT, LVT to SLVT), which needs no new routing,
# until every class has its reserve or no cell on the short paths can
# change.

source flow/victim_sets.tcl

# Each class is a target and the arguments of its path query. The victim
# choice runs from the order registers to the chip enables, and each net
# that A1 taps gets the tap's load on every path through it.
set reserve_classes [list [list "victim choice" [expr {$::env(VICTIM_RESERVE_PS) + 10}] \
  -from [victim_order_registers] -to [victim_enables]]]
foreach {class variable} {victim VICTIM_RESERVE_PS lane TAP_RESERVE_PS status STATUS_RESERVE_PS
                          configuration CONFIG_RESERVE_PS} {
  foreach net [a1_tap_nets $class] {
    lappend reserve_classes [list "tap $net" [expr {$::env($variable) + 10}] -through [net_driver_pin $net]]
  }
}

source flow/thresholds.tcl

# Least setup slack of a class, in ps
proc class_slack {class} {
  set worst 1e30
  foreach path [find_timing_paths {*}[lrange $class 2 end] -path_delay max -group_path_count 1 \
                  -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst == 1e30} {
    error "reserve: no path for [lindex $class 0]"
  }
  return $worst
}

# Classes below their target and the least margin over the target
proc classes_short {} {
  global reserve_classes
  set short {}
  foreach class $reserve_classes {
    if {[class_slack $class] < [lindex $class 1]} {
      lappend short $class
    }
  }
  return $short
}

# Victim choice slack, and the least margin of any tapped net over its own
# target
proc reserve_summary {} {
  global reserve_classes
  set victim [class_slack [lindex $reserve_classes 0]]
  set tap 1e30
  foreach class [lrange $reserve_classes 1 end] {
    set tap [expr {min($tap, [class_slack $class] - [lindex $class 1])}]
  }
  return [list $victim $tap]
}

proc hold_slack {} {
  sta::time_sta_ui [sta::worst_slack_cmd min]
}

lassign [reserve_summary] victim_start tap_start
set hold_start   [hold_slack]
set victim_swapped {}
for {set round 0} {$round < 6} {incr round} {
  set short [classes_short]
  if {![llength $short]} break
  set faster {}
  set count 0
  foreach class $short {
    set paths [find_timing_paths {*}[lrange $class 2 end] -path_delay max \
                 -group_path_count 1000 -endpoint_path_count 50 -slack_max [lindex $class 1]]
    incr count [llength $paths]
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [[get_property $point pin] instance]
        set master [get_property $cell ref_name]
        # Registers, clock gates, spares and the macros keep their masters
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fake)} $master]} continue
        if {[string match spare_* [get_full_name $cell]]} continue
        set target [faster_master $master]
        if {$target ne ""} {
          dict set faster [get_full_name $cell] [list $cell $target]
        }
      }
    }
  }
  if {![dict size $faster]} break
  dict for {name swap} $faster {
    lassign $swap cell target
    if {![dict exists $victim_swapped $name]} {
      dict set victim_swapped $name [list $cell [get_property $cell ref_name]]
    }
    replace_cell $cell [lindex [get_lib_cells $target] 0]
  }
  lassign [reserve_summary] victim tap
  puts [format "reserve: round %d, %d classes short, %d paths, %d cells one threshold faster, victim choice %.1f ps, taps %.1f ps over target" \
    $round [llength $short] $count [dict size $faster] $victim $tap]
}

# A faster cell shortens the hold side too: a swapped cell on a path that
# now misses hold takes its first master back.
set victim_restored 0
if {[hold_slack] < min($hold_start, 0)} {
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set name [get_full_name [[get_property $point pin] instance]]
      if {[dict exists $victim_swapped $name]} {
        lassign [dict get $victim_swapped $name] cell master
        replace_cell $cell [lindex [get_lib_cells $master] 0]
        dict unset victim_swapped $name
        incr victim_restored
      }
    }
  }
}
lassign [reserve_summary] victim_end tap_end
puts [format "reserve: victim choice %.1f -> %.1f ps (target %s ps), taps %.1f -> %.1f ps over their targets, %d cells faster, %d restored for hold, hold %.1f -> %.1f ps" \
  $victim_start $victim_end [expr {$::env(VICTIM_RESERVE_PS) + 10}] $tap_start $tap_end \
  [dict size $victim_swapped] $victim_restored $hold_start [hold_slack]]
