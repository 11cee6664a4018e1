# ==========================================================================
# eco.tcl  Last repairs on the routed database, rerouted incrementally
# ==========================================================================

# The route stage's database and its extraction come in. Transition and
# capacitance, then setup and hold, are repaired on the extracted wires,
# the cells that change are legalised with every other cell held, and only
# the nets whose pins changed or moved, and the nets that ECO_REROUTE_NETS
# names, lose their wires and are routed again. The rest of the routing
# stays. The stage times the design at CORE_PERIOD_PS, the 950 MHz period,
# while the earlier stages build it at the 850 MHz one. Threshold swaps, to
# reach that period, for leakage on paths with slack to spare and for the
# A1 reserves, keep footprints and wires.

source flow/setup.tcl
source flow/corners.tcl
source flow/stage_report.tcl
source flow/eco_steps.tcl
read_corners {slow fast typical}
read_db $::env(INPUT_DB)
read_slvt_views
set_wire_parasitics
set_wire_rc -clock -layer M5
read_built_constraints constraints/pfu_func.sdc
set_flow_dont_use
set_dont_use *_ASAP7_75t_SL
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal M2-M7 -clock M4-M7

set block   [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
set spef    [file rootname $::env(INPUT_DB)].spef

foreach corner {slow fast typical} {
  read_spef -corner $corner $spef
}
set ::parasitics "extracted"
report_stage 5_3_eco_before {slow fast}
step_line "routed"

# --------------------------------------------------------------------------
# Cells before the repair
# --------------------------------------------------------------------------

# Name, master and place of every placed cell, to find what the repair
# adds, resizes or moves.
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
set before [cell_states $block]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

global_route -start_incremental

# Clock pins over the slew limit
# A register clock pin above 60 ps at SS (sign-off allows 60 ps at TT)
# first takes a larger leaf: a small LVT leaf with long wires is one size
# up, which keeps its registers at the leaf level. A lone sink on a branch
# net (spare_25_flop in route-04, 87.8 ps) gets a buffer of its own beside
# it. A buffer ahead of a leaf's registers made them 27 ps late and took
# clk_core to 99 ps of skew in run2.
set clock_slew_max 60
set clock_buffer   BUFx4f_ASAP7_75t_SL
set leaf_steps     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
unset_dont_use [concat $clock_buffer $leaf_steps]
set clock_fixes 0
set leaves_upsized {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_max} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  set step [expr {$driver eq "" ? -1 : [lsearch $leaf_steps [[$driver getMaster] getName]]}]
  if {$step >= 0 && $step < [llength $leaf_steps] - 1} {
    set name [$driver getName]
    if {![dict exists $leaves_upsized $name]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells [lindex $leaf_steps [expr {$step + 1}]]] 0]
      dict set leaves_upsized $name 1
      puts [format "eco: %s at %.1f ps, leaf %s one size up" [get_full_name $pin] $slew $name]
    }
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $clock_buffer \
    -load_pins [list $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_eco_$clock_fixes -net_name clknet_eco_$clock_fixes
  # The tool may extend the names given, so the new net is found at the pin
  set leaf_net [$iterm getNet]
  $leaf_net setSigType CLOCK
  puts [format "eco: %s at %.1f ps, buffered on %s" [get_full_name $pin] $slew [$leaf_net getName]]
  incr clock_fixes
}
set_dont_use [concat $clock_buffer $leaf_steps]
set clock_fixes 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_max} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $clock_buffer \
    -load_pins [list $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_eco_$clock_fixes -net_name clknet_eco_$clock_fixes
  # The tool may extend the names given, so the new net is found at the pin
  set leaf_net [$iterm getNet]
  $leaf_net setSigType CLOCK
  puts [format "eco: %s at %.1f ps, buffered on %s" [get_full_name $pin] $slew [$leaf_net getName]]
  incr clock_fixes
}
set_dont_use $clock_buffer

# The repair reads the extracted wires of the nets that it leaves alone;
# the nets that it changes are estimated until they are extracted again.
repair_design -slew_margin 5 -cap_margin 5
step_line "clock slew and design"

source flow/vt_speedup.tcl
step_line "threshold speed-up"

# Setup and hold on the extracted wires, with a few picoseconds kept for
# the difference between this extraction and the sign-off one
repair_timing -setup -setup_margin 5 -repair_tns 100
step_line "setup repair"
repair_timing -hold -hold_margin 3
step_line "hold repair"

source flow/vt_recovery.tcl
step_line "threshold recovery"
source flow/victim_reserve.tcl
step_line "A1 reserves"

# --------------------------------------------------------------------------
# Legalisation of the changed cells alone
# --------------------------------------------------------------------------

# A threshold swap keeps the footprint and pins, so its nets stay routed
proc same_footprint {old new} {
  regsub {_ASAP7_75t_(R|L|SL)$} [lindex $old 0] {} old_cell
  regsub {_ASAP7_75t_(R|L|SL)$} [lindex $new 0] {} new_cell
  expr {$old_cell eq $new_cell && [lrange $old 1 end] eq [lrange $new 1 end]}
}

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![same_footprint [dict get $before $name] $state]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins

# --------------------------------------------------------------------------
# Nets to route again
# --------------------------------------------------------------------------

set after [cell_states $block]
set changed {}
set swapped_only 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend changed $name
  } elseif {[dict get $before $name] ne $state} {
    if {[same_footprint [dict get $before $name] $state]} {
      incr swapped_only
    } else {
      lappend changed $name
    }
  }
}
puts "eco: $swapped_only cells changed threshold only"
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}

set reroute {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set reroute [$net getName] $net
  }
}

# Nets named from a sign-off routing report: markers that the router's own
# rules did not show. A name that matches no net stops the stage.
foreach name $::env(ECO_REROUTE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO_REROUTE_NETS: no net $name"
  }
  dict set reroute $name $net
}

# Nets whose driver the repair removed are gone; the rest lose their wires
set unrouted 0
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: [llength $changed] cells added, resized or moved, $removed removed"
puts "eco: [dict size $reroute] nets to route again, $unrouted of them had wires"

global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# --------------------------------------------------------------------------
# Detailed route of the changed nets
# --------------------------------------------------------------------------

# The router can stop on a pin that a new neighbour left without access
# points, on a net that the ECO did not touch (DRT-1231). Routed again in
# the same session, such a design stalled with over a thousand markers,
# so the stage stops and names the nets for the outline's ECO_REROUTE_NETS,
# whose wires are removed before the first routing.
set route_log $reports/5_3_eco_detailed_route.log
set route_command [list detailed_route -output_drc $reports/5_3_eco_drc.rpt -save_guide_updates -verbose 1]
if {[catch {tee -file $route_log $route_command} message]} {
  set file [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {![string match *DRT-1231* $message] || ![llength $pins]} {
    error $message
  }
  set blocked {}
  foreach {line pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name terminal
    set net [[[$block findInst $inst_name] findITerm $terminal] getNet]
    lappend blocked [$net getName]
    puts "eco: $pin has no access point, on net [$net getName]"
  }
  error "DRT-1231: add [llength [lsort -unique $blocked]] nets to ECO_REROUTE_NETS: [lsort -unique $blocked]"
}

set violations 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
  set drc [open $reports/5_3_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
puts "eco: $violations violations after detailed route"

write_db $::env(OUTPUT_DB)

# --------------------------------------------------------------------------
# Extraction and report
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set eco_spef [file rootname $::env(OUTPUT_DB)].spef
write_spef $eco_spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $eco_spef
}
report_stage 5_3_eco {slow fast}
step_line "extracted"

if {$violations > 0} {
  error "$violations routing violations after the ECO"
}
