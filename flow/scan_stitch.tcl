# ==========================================================================
# scan_stitch.tcl  Scan chains by domain and placed location
# ==========================================================================

# Sourced by place.tcl after global placement.

set block [ord::get_db_block]

# Clock domain of a sink: the clock port reached backwards through clock
# gates and buffers.
proc clock_root {iterm} {
  global block
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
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

set chains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk_core clk_hub}} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend chains $root [list $x $y $inst]
}

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------

# The core flops are cut into eight bands by height. Each chain runs east
# along the lower half of its band and back west along the upper half, so
# that it starts and ends near the scan pins on the west edge.
proc serpentine {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set outward [lsort -integer -index 0 [lrange $flops 0 [expr {$half - 1}]]]
  set back    [lsort -integer -decreasing -index 0 [lrange $flops $half end]]
  return [concat $outward $back]
}

set core_flops [lsort -integer -index 1 [dict get $chains clk_core]]
set per_chain [expr {int(ceil([llength $core_flops] / 8.0))}]
set orders {}
for {set chain 0} {$chain < 8} {incr chain} {
  set band [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend orders $chain [serpentine $band]
}
if {[dict exists $chains clk_hub]} {
  lappend orders 8 [serpentine [dict get $chains clk_hub]]
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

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

# The scan outputs were tied low through buffers. Once a port moves to its
# chain, the buffers and tie cell left without loads are removed.
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set report [open $::env(STAGE_DIR)/scan_chains.txt w]
foreach {chain flops} $orders {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_unloaded $tied
  puts $report [format "chain %d  %5d flops  %s" $chain [llength $flops] [expr {$chain < 8 ? "clk_core" : "clk_hub"}]]
}
close $report
