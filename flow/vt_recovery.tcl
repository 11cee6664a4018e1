# ==========================================================================
# vt_recovery.tcl  Threshold swap by setup slack on the routed design
# ==========================================================================

# Sourced by eco.tcl once setup and hold are repaired on the extracted
# wires. LVT and SLVT logic with setup slack to spare takes the RVT master
# of the same footprint, which leaks about a tenth as much and needs no new
# routing. The clock network, spares, tie cells and the fan-in of the table
# macros' chip enables, which A1 edits, keep their masters.

set recovery_slack_ps  60
set recovery_margin_ps 5

proc rvt_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem]} {
    return ""
  }
  return ${stem}R
}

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

set kept {}
foreach inst [get_fanin -to [get_pins {table_unit.lane*.way[*].ram.macro/ce_in}] -only_cells] {
  dict set kept [get_full_name $inst] 1
}
set kept_cone [dict size $kept]

set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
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
  lappend candidates [list $inst $master $target]
}
puts [format "vt recovery: %d LVT and SLVT cells may swap, %d kept in the chip-enable fan-in" \
  [llength $candidates] $kept_cone]

# --------------------------------------------------------------------------
# Swap and take back
# --------------------------------------------------------------------------

# Every candidate above the slack floor swaps at once. Then each path that
# ends below the margin gets back the masters of the cells swapped on it,
# until none is left. The floor keeps most paths clear of a second pass.
set swapped {}
foreach candidate $candidates {
  lassign $candidate inst master target
  set cell [get_cells [$inst getName]]
  if {[instance_slack $cell] < $recovery_slack_ps} continue
  dict set swapped [$inst getName] $master
}
dict for {name master} $swapped {
  replace_cell [get_cells $name] [lindex [get_lib_cells [rvt_master $master]] 0]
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
    replace_cell [get_cells $name] [lindex [get_lib_cells [dict get $swapped $name]] 0]
    dict unset swapped $name
    incr restored
  }
  puts [format "vt recovery: round %d, %d paths below %s ps, %d cells restored, setup %.1f ps" \
    $round [llength $paths] $recovery_margin_ps [dict size $back] [setup_slack]]
}
puts [format "vt recovery: %d cells kept RVT, %d restored, setup %.1f ps" [dict size $swapped] $restored [setup_slack]]
