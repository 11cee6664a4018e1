# ==========================================================================
# vt_recovery.tcl  Threshold swap by setup slack on the routed design
# ==========================================================================

# Sourced by eco.tcl once setup and hold are repaired on the extracted
# wires. LVT and SLVT logic with setup slack to spare takes the RVT master
# of the same footprint, which leaks about a tenth as much and needs no new
# routing. The clock network, spares, tie cells, the fan-in of the table
# macros' chip enables, which A1 edits, and every path through a net that
# A1 taps keep their masters.

# The recovery gives back no slack below the speed-up's target. With a
# margin of 5 ps it cost 4.1 ps of setup at 1,052 ps for 0.7% of the power
# estimate (record timing-950-02).
set recovery_slack_ps  60
set recovery_margin_ps $speedup_target_ps

source flow/thresholds.tcl

# Setup slack at the slow corner, in ps
proc setup_slack {} {
  sta::time_sta_ui [sta::worst_slack_cmd max]
}

proc instance_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# --------------------------------------------------------------------------
# Cells kept
# --------------------------------------------------------------------------

source flow/victim_sets.tcl

set kept {}
foreach inst [get_fanin -to [get_pins {table_unit.lane*.way[*].ram.macro/ce_in}] -only_cells] {
  dict set kept [get_full_name $inst] 1
}
foreach net [concat [a1_tap_nets victim] [a1_tap_nets lane] [a1_tap_nets status] [a1_tap_nets configuration]] {
  set pin [net_driver_pin $net]
  foreach inst [concat [get_fanin -to $pin -only_cells] [get_fanout -from $pin -only_cells]] {
    dict set kept [get_full_name $inst] 1
  }
}
set kept_cone [dict size $kept]

# Cells are taken from the timer and keyed by its names, which the paths
# give back, because the database escapes the brackets of flattened names
# differently.
set candidates {}
set cells [get_cells *]
if {[llength $cells] != [llength [[ord::get_db_block] getInsts]]} {
  error "vt recovery: the timer lists [llength $cells] cells, the database [llength [[ord::get_db_block] getInsts]]"
}
foreach cell $cells {
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  set target [rvt_master $master]
  if {$target eq ""} continue
  if {[dict exists $kept $name]} continue
  if {[string match spare_* $name] || [regexp {^(TIE|ICG)} $master]} continue
  if {[$inst isDoNotTouch]} continue
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked || [string match clkbuf* $name]} continue
  lappend candidates [list $cell $name $master]
}
puts [format "vt recovery: %d LVT and SLVT cells may swap, %d kept on the A1 paths" \
  [llength $candidates] $kept_cone]

# --------------------------------------------------------------------------
# Swap and take back
# --------------------------------------------------------------------------

# Every candidate above the slack floor swaps at once. Then each path that
# ends below the margin gets back the masters of the cells swapped on it,
# until none is left. The floor keeps most paths clear of a second pass.
set swapped {}
foreach candidate $candidates {
  lassign $candidate cell name master
  if {[instance_slack $cell] < $recovery_slack_ps} continue
  dict set swapped $name [list $cell $master]
}
dict for {name swap} $swapped {
  lassign $swap cell master
  replace_cell $cell [lindex [get_lib_cells [rvt_master $master]] 0]
}
puts [format "vt recovery: %d cells swapped to RVT, setup %.1f ps" [dict size $swapped] [setup_slack]]

set restored 0
for {set round 0} {$round < 20 && [setup_slack] < $recovery_margin_ps} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $recovery_margin_ps]
  set back {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst_name [get_full_name [[get_property $point pin] instance]]
      if {[dict exists $swapped $inst_name]} {
        dict set back $inst_name 1
      }
    }
  }
  if {![dict size $back]} break
  foreach name [dict keys $back] {
    lassign [dict get $swapped $name] cell master
    replace_cell $cell [lindex [get_lib_cells $master] 0]
    dict unset swapped $name
    incr restored
  }
  puts [format "vt recovery: round %d, %d paths below %s ps, %d cells restored, setup %.1f ps" \
    $round [llength $paths] $recovery_margin_ps [dict size $back] [setup_slack]]
}
puts [format "vt recovery: %d cells kept RVT, %d restored, setup %.1f ps" [dict size $swapped] $restored [setup_slack]]
