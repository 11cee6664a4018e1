# ==========================================================================
# vt_speedup.tcl  Threshold swap toward the ECO stage's clock period
# ==========================================================================

# Sourced by eco.tcl ahead of timing repair. The routed design is built at
# the 850 MHz period and closed here at the ECO period. Each cell on a path
# below the target takes the next faster threshold of the same footprint
# (RVT to LVT, LVT to SLVT), which needs no new routing, round by round
# until no path is below the target or no cell on them can change. Clock
# cells, clock gates, spares and tie cells keep their masters, and SLVT
# stays under SLVT_MAX percent of the cells.

# The target is the margin wanted at sign-off plus what the reroute and
# extraction after these steps take on the outline (plan, section 8.4)
set speedup_target_ps $::env(SPEEDUP_TARGET_PS)
set speedup_rounds    8

source flow/thresholds.tcl

proc speedup_candidate {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name] || [regexp {^(TIE|ICG|DHL|DLL|fake)} $master]} {
    return 0
  }
  if {[string match clkbuf* $name] || [string match delaybuf* $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc threshold_counts {} {
  set logic 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $logic $slvt]
}

set speedup_start [sta::time_sta_ui [sta::worst_slack_cmd max]]
set speedup_swaps 0
for {set round 0} {$round < $speedup_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $speedup_target_ps]
  if {![llength $paths]} break
  lassign [threshold_counts] logic slvt
  set slvt_room [expr {int($logic * $::env(SLVT_MAX) / 100.0) - $slvt}]

  set faster {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set cell [$pin instance]
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      if {[dict exists $faster $name] || ![speedup_candidate $inst]} continue
      set target [faster_master [[$inst getMaster] getName]]
      if {$target eq ""} continue
      if {[string match *_SL $target]} {
        if {$slvt_room <= 0} continue
        incr slvt_room -1
      }
      dict set faster $name [list $cell $target]
    }
  }
  if {![dict size $faster]} break
  dict for {name swap} $faster {
    lassign $swap cell target
    replace_cell $cell [lindex [get_lib_cells $target] 0]
  }
  incr speedup_swaps [dict size $faster]
  puts [format "vt speedup: round %d, %d endpoints below %s ps, %d cells one threshold faster, setup %.1f ps" \
    $round [llength $paths] $speedup_target_ps [dict size $faster] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
lassign [threshold_counts] logic slvt
puts [format "vt speedup: setup %.1f -> %.1f ps at %s ps, %d swaps, SLVT %d of %d cells (%.1f%%)" \
  $speedup_start [sta::time_sta_ui [sta::worst_slack_cmd max]] $::env(CORE_PERIOD_PS) $speedup_swaps \
  $slvt $logic [expr {100.0 * $slvt / $logic}]]
