# ==========================================================================
# cts.tcl  Clock trees of both domains and post-tree repair
# ==========================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/stage_report.tcl
read_corners {slow fast}
read_db $::env(INPUT_DB)
read_slvt_views
set_wire_parasitics
read_constraints constraints/pfu_func.sdc
set_flow_dont_use
set_dont_use *_ASAP7_75t_SL
set_thread_count $::env(NUM_CORES)

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Trunk wire model
# --------------------------------------------------------------------------

# The kit's clock wire model is 51 ohm/um, which sizes the trees for a
# wire that is never built. The trunks run on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Macro clock pins off the roots
# --------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the registers that feed them. Their pins are taken off the
# roots here and hung on the register tree's leaves once it stands.
set clock_roots {clk_core clk_hub}
set macro_pins {}
set root_sinks {}
foreach root $clock_roots {
  set net [$block findNet $root]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [list $root $iterm]
      $iterm disconnect
    } else {
      dict set root_sinks [$inst getName] $root
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the roots"

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# The wrapper's ICGx1 drives its subtree slowly, and the builder then
# delays the free registers' tree to match every gated branch. ICGx2
# takes 16 ps off the insertion delay of clk_core at the tree stage.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates sized to ICGx2"
detailed_placement

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# Both roots sit at mid edge, so one BUFx12 trunk per domain spans the
# die. Leaf clusters hold 12 sinks within 30 um: with 20 within 40 um, leaf
# nets up to 84 um long left the slowest registers 90 ps behind their
# branch buffer. Each clock gate counts as a sink
# that carries its own subtree's delay, and the builder delays the free
# registers' tree to match it.
# The clock buffers are SLVT, the only SLVT that the tree stage allows
# before repair: with LVT buffers the padding of the free registers' tree
# left clk_core at 378.0 ps of insertion and 85.0 ps of skew at SS in the
# routed run eco-01, against 350 and 80 ps; the same tree in SLVT gave
# 325.6 and 62.5 ps at the tree stage (run eco-01, tree experiment).
set clock_buffer BUFx12f_ASAP7_75t_SL
unset_dont_use $clock_buffer
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -apply_ndr none
set_propagated_clock [all_clocks]

set_placement_padding -global -left 0 -right 0
detailed_placement

# --------------------------------------------------------------------------
# Macro clock pins onto the leaves
# --------------------------------------------------------------------------

# Each pin gets a leaf buffer of its own, fed from the net that feeds the
# nearest register leaf of its domain (one not behind a clock gate). The
# macro is then clocked at the registers' level, and its 25 fF pin loads
# no register leaf.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    set name [[$load getInst] getName]
    if {[dict exists $root_sinks $name]} {
      set box [$inst getBBox]
      lappend leaves [list [dict get $root_sinks $name] [[$inst findITerm A] getNet] [$box xMin] [$box yMin]]
      break
    }
  }
}

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set macro_leaf 0
foreach entry $macro_pins {
  lassign $entry root iterm
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set feed ""
  set feed_distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_root net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf_root eq $root && $distance < $feed_distance} {
      set feed $net
      set feed_distance $distance
    }
  }
  if {$feed eq ""} {
    error "no $root leaf found for [[$iterm getInst] getName]"
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$macro_leaf]
  set leaf_net [odb::dbNet_create $block clknet_macro_$macro_leaf]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  # Beside the pin, on the channel side of the macro
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMax] + 500}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - 500 - [$buffer_master getWidth]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  incr macro_leaf
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName] from [$feed getName]"
}
global_connect
detailed_placement

# --------------------------------------------------------------------------
# Constraints on the built trees
# --------------------------------------------------------------------------

read_built_constraints constraints/pfu_func.sdc

estimate_parasitics -placement
report_stage 4_1_tree {slow fast}

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -repair_tns 100

# Hold is repaired at both corners. Every table macro input needs 50 ps,
# and the HB delay cells, which the xp rule bars, take fewer cells for it.
# Scan enable is left free here, so that shift paths get hold repair too.
# Setup is judged with it held, since its tree is timed in shift mode.
set hold_margin 15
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
