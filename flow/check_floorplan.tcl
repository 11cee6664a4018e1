# ==========================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ==========================================================================

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}
set summary {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lappend summary [format "utilization %.1f%% (limit %s%%), core %.1f x %.1f um" \
  $utilization $::env(UTIL_MAX) [um [$core dx]] [um [$core dy]]]
if {$utilization > $::env(UTIL_MAX)} {
  fail [format "utilization %.1f%% exceeds %s%%" $utilization $::env(UTIL_MAX)]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.5) > 0.02} {
  fail [format "outline aspect %.3f is not 1.5" $aspect]
}

# --------------------------------------------------------------------------
# Macros: orientation, rows, pin channels
# --------------------------------------------------------------------------

# Table macros: lane 0 flush with the north core edge, lane 1 with the
# south. Within each pair the west member has its pins east and the east
# member its pins west, across a 14 um channel.
set halo       [expr {int(2.0 * $dbu)}]
set channel    [expr {int(14.0 * $dbu)}]
set tolerance  [expr {int(0.2 * $dbu)}]
set macros {}
set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set orient [$inst getOrient]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  if {$orient ni {R0 R180 MX MY}} {
    fail "macro $name is turned by 90 degrees ($orient)"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$master getName] eq "fakeram_256x64"} {
    if {![regexp {lane\D{0,2}(\d+).*way\D{0,2}(\d+)} $name -> lane way]} {
      fail "table macro $name names no lane and way"
      continue
    }
    lappend tables [list $lane $way $inst]
  } elseif {[$master getName] eq "fakeregfile_64x64"} {
    if {$orient ne "MY"} {
      fail "queue macro $name has orientation $orient, its pins must face east"
    }
  } else {
    fail "unexpected macro $name ([$master getName])"
  }
}
if {[llength $tables] != 8} {
  fail "found [llength $tables] table macros, expected 8"
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Pins of the kit's SRAMs lie on the cell's west edge, so the orientation
# tells the side that they face.
proc pin_side {orient} {
  return [expr {$orient in {R0 MX} ? "west" : "east"}]
}

foreach lane {0 1} {
  set row {}
  foreach entry $tables {
    if {[lindex $entry 0] == $lane} {
      lappend row [lindex $entry 2]
    }
  }
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  foreach inst $row {
    set box [$inst getBBox]
    if {$lane == 0 && abs([$box yMax] - [$core yMax]) > $tolerance} {
      fail "[$inst getName] is not flush with the north core edge"
    }
    if {$lane == 1 && abs([$box yMin] - [$core yMin]) > $tolerance} {
      fail "[$inst getName] is not flush with the south core edge"
    }
  }
  set allowed [expr {$lane == 0 ? {MY R0} : {R180 MX}}]
  foreach {west east} $row {
    if {$east eq ""} break
    set pair "[$west getName] and [$east getName]"
    if {[list [$west getOrient] [$east getOrient]] ne $allowed} {
      fail "lane $lane pair $pair is [$west getOrient] [$east getOrient], expected $allowed"
    }
    if {[pin_side [$west getOrient]] ne "east" || [pin_side [$east getOrient]] ne "west"} {
      fail "lane $lane pair $pair does not face its pins into the channel"
    }
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    if {abs($gap - $channel) > $tolerance} {
      fail [format "lane %d pair %s has a %.2f um channel, expected 14" $lane $pair [um $gap]]
    }
  }
}

# --------------------------------------------------------------------------
# Macro keep-outs
# --------------------------------------------------------------------------

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      if {$intruders < 5} {
        fail "[$inst getName] lies within 2 um of macro [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie within macro keep-outs"
}

# --------------------------------------------------------------------------
# Pin sides
# --------------------------------------------------------------------------

proc pin_box {bterm} {
  set box ""
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
  }
  return $box
}

set sides {}
set spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "port $name is not placed"
    continue
  }
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side other
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set layers [expr {$supply ? {M8 M9} : {M1 M2 M3 M4 M5 M6 M7}}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} {
        fail "port $name is on $layer"
      }
    }
  }
  if {$supply} continue
  if {[regexp {^(smp\d|scan|hub)} $name -> group]} {
    dict lappend spans $group $y
  }
  if {[string match smp* $name] || [string match scan* $name] || $name in {clk_core rst_core_n}} {
    set wanted west
  } elseif {[string match hub_* $name] || $name in {clk_hub rst_hub_n}} {
    set wanted east
  } else {
    set wanted ""
  }
  if {$wanted ne "" && $side ne $wanted} {
    fail "port $name is on the $side edge, expected $wanted"
  }
  if {$name in {clk_core rst_core_n clk_hub rst_hub_n}} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    if {abs($y - $middle) > 0.05 * [$die dy]} {
      fail [format "port %s is %.1f um from mid edge" $name [um [expr {$y - $middle}]]]
    }
  }
}
for {set port 0} {$port < 3} {incr port} {
  set upper [dict get $spans smp$port]
  set lower [dict get $spans smp[expr {$port + 1}]]
  if {[tcl::mathfunc::min {*}$upper] <= [tcl::mathfunc::max {*}$lower]} {
    fail "sampler port $port is not north of sampler port [expr {$port + 1}]"
  }
}
if {[tcl::mathfunc::max {*}[dict get $spans scan]] >= [tcl::mathfunc::min {*}[dict get $spans smp3]]} {
  fail "scan ports are not below the sampler ports"
}

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

# Signals stop at M7 in every script that sets routing layers. M8 and M9
# carry only supply wires.
foreach script [glob flow/*.tcl] {
  set file [open $script]
  set text [read $file]
  close $file
  foreach {match top} [regexp -all -inline -- {-(?:signal|clock) M\d-(M\d)} $text] {
    if {$top ni {M1 M2 M3 M4 M5 M6 M7}} {
      fail "[file tail $script] routes signals up to $top"
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [[$shape getTechLayer] getName]
    if {$layer in {M8 M9 Pad}} {
      fail "signal net [$net getName] has wiring on $layer"
      break
    }
  }
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Every plain flop has been swapped. Once the chains are stitched, each
# scan_in reaches its scan_out through flops of one domain only, every scan
# flop lies on exactly one chain, and no chain ends on a synchroniser's
# first stage.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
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
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFHQN|DFFHQx4|DFFLQ)} $master]} {
    fail "flop [$inst getName] ($master) has no scan twin in place"
  }
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  }
}

set stitched 0
foreach name [dict keys $scan_flops] {
  if {[[[$block findInst $name] findITerm SI] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}

# The next scan flop or port after a net, through any repair buffers
proc scan_successor {net depth} {
  if {$net eq "NULL" || $depth > 16} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

if {$stitched} {
  for {set chain 0} {$chain < 9} {incr chain} {
    set domain [expr {$chain < 8 ? "clk_core" : "clk_hub"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ending ""
    while {1} {
      lassign [scan_successor $net 0] kind next
      if {$kind ne "flop"} {
        set ending $next
        break
      }
      set name [$next getName]
      if {[dict get $scan_flops $name]} {
        fail "scan flop $name is on more than one chain"
        break
      }
      dict set scan_flops $name 1
      set root [clock_root [$next findITerm CLK]]
      if {$root ne $domain} {
        fail "chain $chain ($domain) passes flop $name clocked by '$root'"
      }
      set last $next
      set net [[$next findITerm QN] getNet]
      incr length
    }
    if {$last eq "" || $ending ne "scan_out\[$chain\]"} {
      fail "chain $chain does not end on scan_out\[$chain\]"
    } else {
      set source [[$last findITerm D] getNet]
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
          set driver [$iterm getInst]
          set clock [$driver findITerm CLK]
          if {$clock ne "NULL" && [clock_root $clock] ni [list $domain ""]} {
            fail "chain $chain ends on [$last getName], the first stage of a crossing"
          }
        }
      }
    }
    lappend summary "chain $chain: $length flops on $domain"
  }
  set unchained [llength [dict filter $scan_flops value 0]]
  if {$unchained} {
    fail "$unchained scan flops are on no chain"
  }
} else {
  lappend summary "chains not stitched yet"
}

# --------------------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------------------

# Every supply pin of every cell and macro sits on the net of its own kind
set supply_faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      set fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] ($type) is on [$net getName]"
    } else {
      continue
    }
    if {[incr supply_faults] <= 5} {
      fail $fault
    }
  }
}
if {$supply_faults > 5} {
  fail "[expr {$supply_faults - 5}] more supply pins are unconnected or on the wrong net"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

foreach line $summary {
  puts "check_floorplan: $line"
}
foreach message $failures {
  puts "check_floorplan: FAIL $message"
}
if {[llength $failures]} {
  puts "check_floorplan: FAILED ([llength $failures])"
  exit 1
}
puts "check_floorplan: PASSED"
