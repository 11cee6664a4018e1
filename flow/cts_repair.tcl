# ==========================================================================
# cts_repair.tcl  Gated branches balanced, timing repaired after the trees
# ==========================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/stage_report.tcl
read_corners {slow fast}
read_db $::env(INPUT_DB)
read_slvt_views
set_wire_parasitics
set_wire_rc -clock -layer M5
set_flow_dont_use
set_dont_use *_ASAP7_75t_SL
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set trunk_buffer BUFx12f_ASAP7_75t_SL
unset_dont_use $trunk_buffer

# --------------------------------------------------------------------------
# Constraints on the built trees
# --------------------------------------------------------------------------

read_built_constraints constraints/pfu_func.sdc
estimate_parasitics -placement
report_stage 4_1_tree {slow fast}

# --------------------------------------------------------------------------
# Register clock pins below the trees
# --------------------------------------------------------------------------

# Through buffers, below a net or a gate
proc net_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} continue
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {![string match ICG* $master] && ![[$load getMaster] isBlock]} {
        lappend sinks [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc gate_sinks {inst} {
  return [net_sinks [[$inst findITerm GCLK] getNet]]
}

proc median_arrival {pins} {
  set times [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [lindex $times [expr {[llength $times] / 2}]]
}

# --------------------------------------------------------------------------
# Free registers fed earlier
# --------------------------------------------------------------------------

# The builder delays the free registers' tree to meet its slowest gated
# branch. Once the compact outline's gated roots sit beside their gates
# (cts.tcl), that delay is too long, and the free registers in the macro
# channels set the insertion delay. The free tree is then fed from one
# delay buffer earlier at a time while its median arrival lies more than
# 8 ps after the gated registers' median. The first outline keeps its
# trees.
set free_net [$block findNet clk_core_regs]
if {[info exists ::env(CTS_TRUNK_REPAIR)] && $::env(CTS_TRUNK_REPAIR) && $free_net ne "NULL"} {
  set free_pins [net_sinks $free_net]
  set free_names {}
  foreach pin $free_pins {
    dict set free_names [get_full_name $pin] 1
  }
  set gated_pins {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {![dict exists $free_names [get_full_name $pin]]} {
      lappend gated_pins $pin
    }
  }
  set free_root ""
  foreach iterm [$free_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set free_root [$iterm getInst]
    }
  }
  for {set removed 0} {$removed < 8} {incr removed} {
    set free_median  [median_arrival $free_pins]
    set gated_median [median_arrival $gated_pins]
    set feed [[$free_root findITerm A] getNet]
    set delay ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match delaybuf* [[$iterm getInst] getName]]} {
        set delay [$iterm getInst]
      }
    }
    if {$free_median - $gated_median < 8 || $delay eq "" || [llength [$feed getITerms]] != 2} break
    set earlier [[$delay findITerm A] getNet]
    [$free_root findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $feed
    [$free_root findITerm A] connect $earlier
    estimate_parasitics -placement
    puts [format "cts: free registers fed before %s, median %.1f ps, gated median %.1f ps" \
      [$earlier getName] [median_arrival $free_pins] $gated_median]
  }
}

# --------------------------------------------------------------------------
# Gated branches moved down the tree
# --------------------------------------------------------------------------

# The builder hangs the large gates (a lane's 475 read registers) three
# levels below the root and their registers arrive 40 to 60 ps ahead of
# the rest (run cts6). Such a gate gets a trunk buffer ahead of its clock
# pin, one at a time, until its registers lie within 8 ps of the domain's
# median arrival at SS. The free registers then need no delay of their own.
set medians {}
foreach clock {clk_core clk_hub} {
  dict set medians $clock [median_arrival [all_registers -clock [get_clocks $clock] -clock_pins]]
}
puts "cts: median register arrival at SS, $medians"

set gate_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set sinks [gate_sinks $inst]
  if {![llength $sinks]} continue
  set clock [get_name [lindex [get_property [lindex $sinks 0] clocks] 0]]
  set target [dict get $medians $clock]
  set arrival [median_arrival $sinks]
  lassign [$inst getLocation] x y
  for {set step 0} {$step < 3 && $arrival < $target - 8} {incr step} {
    insert_buffer -buffer_cell $trunk_buffer -load_pins [list [sta::find_pin $name/CLK]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_gate_$gate_buffers -net_name clknet_gate_$gate_buffers
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    incr gate_buffers
    set before $arrival
    set arrival [median_arrival $sinks]
    puts [format "cts: %s moved down, registers at %.1f ps, were %.1f ps, median %.1f ps" $name $arrival $before $target]
  }
}
puts "cts: $gate_buffers buffers ahead of clock gates"
set_dont_use $trunk_buffer
detailed_placement
estimate_parasitics -placement
report_stage 4_2_gates_moved {slow fast}


# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -repair_tns 100

# Hold is repaired at both corners. Every table macro input needs 50 ps,
# and the HB delay cells, which the xp rule bars, take fewer cells for it.
# Scan enable is left free here, so that shift paths get hold repair too.
# Setup is judged with it held, since its tree is timed in shift mode.
# The limits' hold uncertainty is the only margin. Routing changes hold
# by a few picoseconds either way, and the later stages repair on their
# own parasitics.
set hold_margin 0
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                 HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# SLVT only when the two flavours of placement leave setup short
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  puts "cts: setup still short, SLVT allowed"
  unset_dont_use *_ASAP7_75t_SL
  set_flow_dont_use
  unset_dont_use $delay_cells
  repair_timing -setup -setup_margin 0 -repair_tns 100
}

# --------------------------------------------------------------------------
# Legalisation
# --------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_stage 4_cts {slow fast}
write_db $::env(OUTPUT_DB)

unset_case_analysis [get_ports scan_en]
report_stage 4_cts_scan_free {slow fast} min
