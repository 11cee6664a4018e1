# ==========================================================================
# scan_restitch.tcl  Scan chains again by clock leaf after the trees
# ==========================================================================

# Sourced by cts.tcl once the trees stand. Chained flops that share a
# leaf net are clocked within a few picoseconds of each other, so a hop
# between them needs no hold buffer. Chains taken by location alone
# crossed leaves and clock gates at most hops.

set block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# --------------------------------------------------------------------------
# Flops by leaf
# --------------------------------------------------------------------------

# Domain of each leaf: the clock port reached backwards through buffers
# and clock gates
proc leaf_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend leaves [$leaf getName] [list $x $y $inst]
}

set domains {}
dict for {leaf flops} $leaves {
  set root [leaf_root [$block findNet $leaf]]
  if {$root ni {clk_core clk_hub}} {
    error "scan leaf $leaf is clocked from '$root'"
  }
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 0]}]
    set y [expr {$y + [lindex $flop 1]}]
  }
  set count [llength $flops]
  dict lappend domains $root [list [expr {$x / $count}] [expr {$y / $count}] $leaf $count]
}

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------

# Leaves are cut into bands by height with whole leaves in each chain. A
# chain runs east along the lower half of its band and back west along the
# upper half, so that it starts and ends near the scan pins on the west
# edge. Inside a leaf the flops follow the direction of travel.
proc leaf_flops {leaf direction} {
  global leaves
  set order [expr {$direction eq "east" ? "-increasing" : "-decreasing"}]
  return [lsort -real $order -index 0 [dict get $leaves $leaf]]
}

proc serpentine {band} {
  set band [lsort -real -index 1 $band]
  set half [expr {[llength $band] / 2}]
  set flops {}
  foreach leaf [lsort -real -index 0 [lrange $band 0 [expr {$half - 1}]]] {
    lappend flops {*}[leaf_flops [lindex $leaf 2] east]
  }
  foreach leaf [lsort -real -decreasing -index 0 [lrange $band $half end]] {
    lappend flops {*}[leaf_flops [lindex $leaf 2] west]
  }
  return $flops
}

set core_leaves [lsort -real -index 1 [dict get $domains clk_core]]
set total 0
foreach leaf $core_leaves {
  incr total [lindex $leaf 3]
}
set orders {}
set band {}
set counted 0
set chain 0
foreach leaf $core_leaves {
  lappend band $leaf
  incr counted [lindex $leaf 3]
  if {$chain < 7 && $counted >= ($chain + 1) * $total / 8.0} {
    lappend orders $chain [serpentine $band]
    set band {}
    incr chain
  }
}
lappend orders $chain [serpentine $band]
if {$chain != 7} {
  error "scan restitch: $chain core chains formed, 8 expected"
}
if {[dict exists $domains clk_hub]} {
  lappend orders 8 [serpentine [dict get $domains clk_hub]]
}

# --------------------------------------------------------------------------
# Chain ends
# --------------------------------------------------------------------------

# Placement buffered the scan ports, and repair may have buffered hops.
# The head is the first net past the input buffers that reaches a scan
# input.
proc chain_head {port} {
  set net [$port getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
    if {$next eq ""} {
      error "scan restitch: no scan input behind [$port getName]"
    }
    set net $next
  }
  error "scan restitch: buffers without end behind [$port getName]"
}

# The tail is the input of the port's own buffer. A repair buffer further
# back can also drive logic, and moving its input broke that logic.
proc chain_tail {port} {
  set driver [scan_driver [$port getNet]]
  if {$driver eq ""} {
    error "scan restitch: [$port getName] is not driven"
  }
  set inst [$driver getInst]
  if {[is_buffer $inst] && [llength [[$driver getNet] getITerms]] == 1} {
    return [list iterm [$inst findITerm A]]
  }
  return [list port $port]
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

# Every head and tail is found before any chain moves. A flop at the head
# of one old chain can join another new chain, and once its scan input is
# moved the old head net reaches no scan input.
set ends {}
foreach {chain flops} $orders {
  dict set ends $chain [list [chain_head [$block findBTerm "scan_in\[$chain\]"]] \
                             [chain_tail [$block findBTerm "scan_out\[$chain\]"]]]
}

set report [open $::env(STAGE_DIR)/scan_chains.txt w]
foreach {chain flops} $orders {
  lassign [dict get $ends $chain] previous tail_end
  lassign $tail_end kind tail
  foreach flop $flops {
    set si [[lindex $flop 2] findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net [lindex $flop 2]]
  }
  if {[$tail getNet] ne "NULL"} {
    $tail disconnect
  }
  $tail connect $previous
  puts $report [format "chain %d  %5d flops  %s" $chain [llength $flops] [expr {$chain < 8 ? "clk_core" : "clk_hub"}]]
}
close $report

# --------------------------------------------------------------------------
# Buffers of the old hops
# --------------------------------------------------------------------------

# Buffers that repair put on hops of the old order now drive nothing.
# Each is removed with its net, and the walk goes on upstream.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
    if {[llength [$output getBTerms]]} continue
    if {[llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set changed 1
  }
}
puts "scan restitch: [dict size $leaves] leaves, $removed hop buffers removed"
