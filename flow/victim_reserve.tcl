# ==========================================================================
# victim_reserve.tcl  Setup reserve of the victim choice in the ECO stage
# ==========================================================================

# Sourced by eco.tcl after the threshold recovery. The A1 victim change adds
# gates to the paths from each lane's order registers to the table macros'
# chip enables, so A0 keeps a reserve of setup slack on them (victim-paths).
# The recovery leaves that fan-in alone, but the tree and the placement can
# still take the reserve away. Each logic cell on a path below the reserve
# and a few picoseconds more takes the next faster threshold of the same
# footprint (RVT to LVT, LVT to SLVT), which needs no new routing, until
# every path has the reserve or no cell on the short paths can change.

source flow/victim_sets.tcl

set victim_target_ps [expr {$::env(VICTIM_RESERVE_PS) + 10}]

proc faster_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    return ${stem}SL
  }
  return ""
}

# Least setup slack from the order registers to the chip enables, in ps
proc victim_slack {} {
  set worst 1e30
  foreach path [find_timing_paths -from [victim_order_registers] -to [victim_enables] \
                  -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst == 1e30} {
    error "victim reserve: no path from the order registers to the chip enables"
  }
  return $worst
}

proc hold_slack {} {
  sta::time_sta_ui [sta::worst_slack_cmd min]
}

set victim_start [victim_slack]
set hold_start   [hold_slack]
set victim_swapped {}
for {set round 0} {$round < 6 && [victim_slack] < $victim_target_ps} {incr round} {
  set paths [find_timing_paths -from [victim_order_registers] -to [victim_enables] -path_delay max \
               -group_path_count 1000 -endpoint_path_count 50 -slack_max $victim_target_ps]
  set faster {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [[get_property $point pin] instance]
      set master [get_property $cell ref_name]
      # Registers, clock gates and the macros keep their masters
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fake)} $master]} continue
      set target [faster_master $master]
      if {$target ne ""} {
        dict set faster [get_full_name $cell] $target
      }
    }
  }
  if {![dict size $faster]} break
  dict for {name target} $faster {
    if {![dict exists $victim_swapped $name]} {
      dict set victim_swapped $name [get_property [get_cells $name] ref_name]
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells $target] 0]
  }
  puts [format "victim reserve: round %d, %d paths below %s ps, %d cells one threshold faster, victim choice %.1f ps" \
    $round [llength $paths] $victim_target_ps [dict size $faster] [victim_slack]]
}

# A faster cell shortens the hold side too: a swapped cell on a path that
# now misses hold takes its first master back.
set victim_restored 0
if {[hold_slack] < min($hold_start, 0)} {
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set name [get_full_name [[get_property $point pin] instance]]
      if {[dict exists $victim_swapped $name]} {
        replace_cell [get_cells $name] [lindex [get_lib_cells [dict get $victim_swapped $name]] 0]
        dict unset victim_swapped $name
        incr victim_restored
      }
    }
  }
}
puts [format "victim reserve: victim choice %.1f -> %.1f ps (target %s ps), %d cells faster, %d restored for hold, hold %.1f -> %.1f ps" \
  $victim_start [victim_slack] $victim_target_ps [dict size $victim_swapped] $victim_restored $hold_start [hold_slack]]
