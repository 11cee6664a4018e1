# ==========================================================================
# cts.tcl  Clock trees of both domains, leaf sizes, scan order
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
# branch buffer. Each clock gate counts as a sink that carries its own
# subtree's delay.
# The trunk buffers are SLVT: with LVT trunks clk_core reached 378.0 ps of
# insertion at SS in the routed run eco-01, against 350 ps. The builder's
# dummy loads stay: they balance the gated branches against the free ones
# for 0.09 mW, and without them the gates' subtrees arrived 60 ps early.
set trunk_buffer BUFx12f_ASAP7_75t_SL
set leaf_buffer  BUFx6f_ASAP7_75t_L
unset_dont_use [list $trunk_buffer]
clock_tree_synthesis -root_buf $trunk_buffer -buf_list [list $trunk_buffer] \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -apply_ndr none
set_propagated_clock [all_clocks]

set_placement_padding -global -left 0 -right 0
detailed_placement

# --------------------------------------------------------------------------
# Trunk sinks and gated roots
# --------------------------------------------------------------------------

# On the compact outline the builder left a few registers on trunk nets,
# clocked 25 to 35 ps ahead of every leaf, and legalised the root buffer
# of a lane's read tree 30 um from its gate, beside a macro that covered
# the spot it chose. That read tree's registers then arrived last, at the
# insertion limit (trial compact-01). Each register on a trunk net moves
# to the nearest leaf below the same gate or port, and each gate's root
# buffer moves beside its gate. The first outline keeps its trees.
proc tree_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

if {[info exists ::env(CTS_TRUNK_REPAIR)] && $::env(CTS_TRUNK_REPAIR)} {
  set leaf_nets {}
  set trunk_pins {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set buffers 0
    set registers {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[regexp {^(BUF|ICG)} [$master getName]]} {
        incr buffers
      } elseif {![string match clkload* [[$load getInst] getName]] && ![$master isBlock]} {
        lappend registers $load
      }
    }
    lassign [$inst getLocation] x y
    if {$buffers == 0} {
      dict lappend leaf_nets [tree_source $net] [list $net $x $y]
    } else {
      lappend trunk_pins {*}$registers
    }
  }
  # A register joins the leaf with the nearest register of its own, so
  # that it adds no long branch to that leaf
  foreach pin $trunk_pins {
    set source [tree_source [$pin getNet]]
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf [expr {[dict exists $leaf_nets $source] ? [dict get $leaf_nets $source] : {}}] {
      lassign $leaf net x y
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} continue
    set trunk [[$pin getNet] getName]
    $pin disconnect
    $pin connect $best
    puts [format "cts: %s from trunk %s to leaf %s, %.1f um from its nearest register" [[$pin getInst] getName] $trunk [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }

  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    set root ""
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match clkbuf* [[$load getInst] getName]]} {
        set root [$load getInst]
      }
    }
    if {$root eq "" || [llength [$net getITerms]] != 2} continue
    lassign [$gate getLocation] gate_x gate_y
    lassign [$root getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance < 10.0} continue
    $root setLocation $gate_x $gate_y
    puts [format "cts: %s moved %.1f um to its gate %s" [$root getName] $distance [$gate getName]]
  }
}

# --------------------------------------------------------------------------
# Macro clock pins onto the leaves
# --------------------------------------------------------------------------

# Each pin gets a leaf buffer of its own, fed from the net that feeds the
# nearest register leaf of its domain (one not behind a clock gate). The
# macro is then clocked at the registers' level, and its 25 fF pin loads
# no register leaf.
# Without dummy loads the builder reaches some free clusters through
# fewer buffers, and a macro fed beside such a leaf was clocked 80 ps
# early. Only the leaves of the deepest level of each domain feed macros.
proc buffer_depth {inst} {
  set depth 0
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]] && $depth < 32} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    incr depth
  }
  return $depth
}

set leaves {}
set deepest {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    set name [[$load getInst] getName]
    if {[dict exists $root_sinks $name]} {
      set root [dict get $root_sinks $name]
      set depth [buffer_depth $inst]
      set box [$inst getBBox]
      lappend leaves [list $root [[$inst findITerm A] getNet] [$box xMin] [$box yMin] $depth]
      if {![dict exists $deepest $root] || $depth > [dict get $deepest $root]} {
        dict set deepest $root $depth
      }
      break
    }
  }
}
puts "cts: deepest free leaves $deepest"

set buffer_master [[ord::get_db] findMaster $trunk_buffer]
set macro_leaf 0
foreach entry $macro_pins {
  lassign $entry root iterm
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set feed ""
  set feed_distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_root net x y depth
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf_root eq $root && $depth == [dict get $deepest $root] && $distance < $feed_distance} {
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
# Leaf buffers sized by load
# --------------------------------------------------------------------------

# The builder gives the leaves under clock gates its trunk buffer, a
# BUFx12f SLVT for about ten registers. Each leaf that drives registers
# alone takes an LVT buffer by its sink count. The clock pins stay within
# 60 ps of slew at TT.
set small_leaf BUFx4f_ASAP7_75t_L
unset_dont_use [list $small_leaf $leaf_buffer]
set resized {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_macro_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set sinks 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [string match clkload* [[$load getInst] getName]]} continue
    if {[regexp {^(BUF|INV|ICG)} [[[$load getInst] getMaster] getName]]} {
      set sinks -1
      break
    }
    incr sinks
  }
  if {$sinks <= 0} continue
  set master [expr {$sinks <= 10 ? $small_leaf : $leaf_buffer}]
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $master] 0]
  dict incr resized $master
}
puts "cts: leaf buffers resized, $resized"
set_dont_use [list $small_leaf $leaf_buffer]
detailed_placement

# --------------------------------------------------------------------------
# Scan chains by leaf
# --------------------------------------------------------------------------

source flow/scan_restitch.tcl
global_connect

# The trees and the new chain order are written here and timed in a
# session of their own (cts_repair.tcl). Repair in this session, after the
# chains were moved by odb, gave a netlist that failed every bench run in
# gate-level simulation while each edit alone passed (run cts6).
detailed_placement
check_placement -verbose
write_db $::env(OUTPUT_DB)
