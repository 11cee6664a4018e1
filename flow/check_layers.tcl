# ==========================================================================
# check_layers.tcl  Signal and clock wiring below the power layers
# ==========================================================================

read_db $::env(INPUT_DB)

set tech     [ord::get_db_tech]
set top_name $::env(SIGNAL_TOP_LAYER)
set top      [[$tech findLayer $top_name] getRoutingLevel]

# --------------------------------------------------------------------------
# Routed wires and special wires of every signal and clock net
# --------------------------------------------------------------------------

# A via counts at its upper layer, whichever way the path crosses it
proc above_top {layer} {
  global top
  return [expr {[$layer getRoutingLevel] > $top}]
}

set nets 0
set offenders {}
set decoder [odb::dbWireDecoder]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
  set found ""

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
      } else {
        continue
      }
      if {[above_top $layer]} {
        set found "wire on [$layer getName]"
        break
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[above_top $layer]} {
        set found "special wire on [$layer getName]"
        break
      }
    }
  }

  if {$found ne ""} {
    lappend offenders "[$net getName] ($found)"
  }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

puts "check_layers: signal and clock nets $nets, top layer $top_name"
puts "check_layers: nets wired above $top_name [llength $offenders]"
foreach offender [lrange $offenders 0 9] {
  puts "check_layers: FAIL net $offender"
}
if {[llength $offenders] > 10} {
  puts "check_layers: FAIL [expr {[llength $offenders] - 10}] more nets above $top_name"
}
if {$nets == 0 || [llength $offenders]} {
  puts "check_layers: FAILED ([llength $offenders])"
  exit 1
}
puts "check_layers: PASSED"
