# ==========================================================================
# eco.tcl  Revision A1 logic on the spare cells of routed A0
# ==========================================================================

# Only odb connection edits are made here. The A0 nets below were found by
# their functions over the named registers of the routed A0 netlist, and
# each one is checked against its driver before it is used, so a database
# rebuilt with other net names stops the script.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Cells before the change
# --------------------------------------------------------------------------

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}
set before [cell_states $block]

# --------------------------------------------------------------------------
# Connection helpers
# --------------------------------------------------------------------------

set used_spares {}

# An A0 net, checked against the instance that drives it
proc a0_net {name driver} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "eco: net $name is missing"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  if {$drivers ne [list $driver]} {
    error "eco: net $name is driven by {$drivers}, expected $driver"
  }
  return $net
}

proc spare_pin {cell pin} {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL" || $inst eq "" || ![string match spare_* $cell]} {
    error "eco: spare cell $cell is missing"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: $cell has no pin $pin"
  }
  return $iterm
}

proc rewire {iterm net} {
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A spare gate whose output gets a new net. An input left out of the list
# stays on the cluster's tie-low net, so AO22 with B1 and B2 left low is an
# AND2. The gate's A0 hold against repair is lifted while it is rewired.
proc spare_gate {cell inputs output} {
  global used_spares nets
  set output_pin [spare_pin $cell Y]
  if {[lsearch $used_spares $cell] >= 0} {
    error "eco: spare cell $cell is used twice"
  }
  if {[$output_pin getNet] ne "NULL" && [$output_pin getNet] ne ""} {
    error "eco: spare cell $cell already drives [[$output_pin getNet] getName]"
  }
  [$output_pin getInst] setDoNotTouch 0
  lappend used_spares $cell
  foreach {pin net} $inputs {
    rewire [spare_pin $cell $pin] [dict get $nets $net]
  }
  set new [odb::dbNet_create [ord::get_db_block] $output]
  if {$new eq "NULL" || $new eq ""} {
    error "eco: net $output exists already"
  }
  rewire $output_pin $new
  dict set nets $output $new
  return $new
}

# Every A0 load of a net moves to its replacement, except the spare gate
# that forms the replacement from it.
proc move_loads {old new} {
  global nets used_spares
  set moved 0
  foreach iterm [[dict get $nets $old] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[lsearch $used_spares [[$iterm getInst] getName]] >= 0} continue
    rewire $iterm [dict get $nets $new]
    incr moved
  }
  if {$moved == 0} {
    error "eco: net $old has no load to move"
  }
  puts "eco: $moved loads of $old moved to $new"
}

# --------------------------------------------------------------------------
# A0 nets
# --------------------------------------------------------------------------

# Lane nets are named after the RTL signal. An n_ prefix marks the
# inverse polarity.
set nets {}
foreach {name net driver} {
  lane0.n_fix_staged_0  _15472_  _22233_
  lane0.n_fix_staged_1  _15481_  _22242_
  lane0.n_fix_staged_2  _15460_  _22221_
  lane0.n_fix_staged_3  _15512_  _22277_
  lane0.n_fix_order_0   _15555_  _22326_
  lane0.fix_order_1     _15534_  _22304_
  lane0.n_fix_order_1   _15567_  _22339_
  lane0.n_fix_order_2   _15570_  _22342_
  lane0.fix_order_3     _15530_  _22300_
  lane0.fix_order_4     _15558_  _22329_
  lane0.fix_order_5     _15539_  _22309_
  lane0.any_hit         _15543_  _22313_
  lane0.n_update_record _15547_  _22317_
  lane1.n_fix_staged_0  _16499_  _23709_
  lane1.n_fix_staged_1  _16508_  _23718_
  lane1.n_fix_staged_2  _16526_  _23736_
  lane1.n_fix_staged_3  _16546_  _23760_
  lane1.n_fix_order_0   _16597_  _23817_
  lane1.fix_order_0     _16604_  _23825_
  lane1.fix_order_1     _16569_  _23788_
  lane1.fix_order_2     _16608_  _23829_
  lane1.fix_order_3     _16565_  _23784_
  lane1.fix_order_4     _16593_  _23813_
  lane1.fix_order_5     _16575_  _23794_
  lane1.any_hit         _16579_  _23798_
  lane1.n_update_record _16583_  _23802_
  n_cfg_valid           _17719_  _25382_
  n_cfg_write           _19592_  _28096_
  cfg_write             cfg_write                  config_unit/_2915_
  n_cfg_write_data_1    config_unit/_0490_         {config_unit/cfg_write_data\[1\]_reg}
  n_is_status           _17847_  _25560_
  n_core_rst            _05075_  _28346_
  read_data_1_next      _04823_  _25558_
} {
  dict set nets $name [a0_net $net $driver]
}

foreach cluster {1 3 24 28 32} {
  dict set nets low_$cluster [a0_net spare_${cluster}_low spare_${cluster}_tie]
}

# --------------------------------------------------------------------------
# Victim order
# --------------------------------------------------------------------------

# victim_order[k] = fix_staged[hi] | (~fix_staged[lo] & fix_order[k]) for
# k = 0, 1, 3, 4, 5, and victim_order[2] = ~fix_staged[0] & (fix_staged[3]
# | fix_order[2]). An inverse A0 net is replaced by the inverse, which is
# also one AO22: ~fix_staged[hi] & (fix_staged[lo] | ~fix_order[k]).

# Lane 0, near its L3 logic
spare_gate spare_28_inv_0 {A lane0.n_fix_staged_0} lane0.fix_staged_0
spare_gate spare_28_inv_1 {A lane0.n_fix_staged_2} lane0.fix_staged_2
spare_gate spare_28_inv_2 {A lane0.n_fix_staged_3} lane0.fix_staged_3

spare_gate spare_28_ao22_0 {A1 lane0.n_fix_staged_1 A2 lane0.fix_staged_0 B1 lane0.n_fix_staged_1 B2 lane0.n_fix_order_0} \
  lane0.n_victim_order_0
spare_gate spare_28_ao22_1 {A1 lane0.n_fix_staged_0 A2 lane0.fix_order_1 B1 lane0.fix_staged_2 B2 lane0.fix_staged_2} \
  lane0.victim_order_1
spare_gate spare_28_ao22_2 {A1 lane0.n_fix_staged_2 A2 lane0.fix_staged_0 B1 lane0.n_fix_staged_2 B2 lane0.n_fix_order_1} \
  lane0.n_victim_order_1
spare_gate spare_28_ao22_3 {A1 lane0.fix_staged_0 A2 lane0.fix_staged_0 B1 lane0.n_fix_staged_3 B2 lane0.n_fix_order_2} \
  lane0.n_victim_order_2
spare_gate spare_28_ao22_4 {A1 lane0.n_fix_staged_1 A2 lane0.fix_order_3 B1 lane0.fix_staged_2 B2 lane0.fix_staged_2} \
  lane0.victim_order_3
spare_gate spare_1_ao22_0  {A1 lane0.n_fix_staged_1 A2 lane0.fix_order_4 B1 lane0.fix_staged_3 B2 lane0.fix_staged_3} \
  lane0.victim_order_4
spare_gate spare_1_ao22_1  {A1 lane0.n_fix_staged_2 A2 lane0.fix_order_5 B1 lane0.fix_staged_3 B2 lane0.fix_staged_3} \
  lane0.victim_order_5

# Lane 1, near its L3 logic
spare_gate spare_24_inv_0 {A lane1.n_fix_staged_0} lane1.fix_staged_0
spare_gate spare_24_inv_1 {A lane1.n_fix_staged_1} lane1.fix_staged_1
spare_gate spare_24_inv_2 {A lane1.n_fix_staged_2} lane1.fix_staged_2
spare_gate spare_24_inv_3 {A lane1.n_fix_staged_3} lane1.fix_staged_3

spare_gate spare_24_ao22_0 {A1 lane1.n_fix_staged_1 A2 lane1.fix_staged_0 B1 lane1.n_fix_staged_1 B2 lane1.n_fix_order_0} \
  lane1.n_victim_order_0
spare_gate spare_24_ao22_1 {A1 lane1.n_fix_staged_0 A2 lane1.fix_order_0 B1 lane1.fix_staged_1 B2 lane1.fix_staged_1} \
  lane1.victim_order_0
spare_gate spare_24_ao22_2 {A1 lane1.n_fix_staged_0 A2 lane1.fix_order_1 B1 lane1.fix_staged_2 B2 lane1.fix_staged_2} \
  lane1.victim_order_1
spare_gate spare_24_ao22_3 {A1 lane1.n_fix_staged_0 A2 lane1.fix_staged_3 B1 lane1.n_fix_staged_0 B2 lane1.fix_order_2} \
  lane1.victim_order_2
spare_gate spare_24_ao22_4 {A1 lane1.n_fix_staged_1 A2 lane1.fix_order_3 B1 lane1.fix_staged_2 B2 lane1.fix_staged_2} \
  lane1.victim_order_3
spare_gate spare_3_ao22_0  {A1 lane1.n_fix_staged_1 A2 lane1.fix_order_4 B1 lane1.fix_staged_3 B2 lane1.fix_staged_3} \
  lane1.victim_order_4
spare_gate spare_3_ao22_1  {A1 lane1.n_fix_staged_2 A2 lane1.fix_order_5 B1 lane1.fix_staged_3 B2 lane1.fix_staged_3} \
  lane1.victim_order_5

# The order nets are a complete cut between the order registers and the
# victim logic, so their loads move as a whole. The inverter that lane 0
# and lane 1 hang on fix_order[5] moves with them and gives the inverse.
foreach {old new} {
  lane0.n_fix_order_0 lane0.n_victim_order_0
  lane0.fix_order_1   lane0.victim_order_1
  lane0.n_fix_order_1 lane0.n_victim_order_1
  lane0.n_fix_order_2 lane0.n_victim_order_2
  lane0.fix_order_3   lane0.victim_order_3
  lane0.fix_order_4   lane0.victim_order_4
  lane0.fix_order_5   lane0.victim_order_5
  lane1.n_fix_order_0 lane1.n_victim_order_0
  lane1.fix_order_0   lane1.victim_order_0
  lane1.fix_order_1   lane1.victim_order_1
  lane1.fix_order_2   lane1.victim_order_2
  lane1.fix_order_3   lane1.victim_order_3
  lane1.fix_order_4   lane1.victim_order_4
  lane1.fix_order_5   lane1.victim_order_5
} {
  move_loads $old $new
}

# --------------------------------------------------------------------------
# Dropped record
# --------------------------------------------------------------------------

# record_dropped = update_record & ~any_hit & (&fix_staged), in three
# NOR2 and an AND2 a lane, merged into one AO22 beside the registers
spare_gate spare_1_nor2_0 {A lane0.n_fix_staged_0 B lane0.n_fix_staged_1} lane0.staged_01
spare_gate spare_1_nor2_1 {A lane0.n_fix_staged_2 B lane0.n_fix_staged_3} lane0.staged_23
spare_gate spare_1_nor2_2 {A lane0.n_update_record B lane0.any_hit} lane0.record_miss
spare_gate spare_1_ao22_2 {A1 lane0.staged_01 A2 lane0.staged_23 B1 low_1 B2 low_1} lane0.all_staged

spare_gate spare_3_nor2_0 {A lane1.n_fix_staged_0 B lane1.n_fix_staged_1} lane1.staged_01
spare_gate spare_3_nor2_1 {A lane1.n_fix_staged_2 B lane1.n_fix_staged_3} lane1.staged_23
spare_gate spare_3_nor2_2 {A lane1.n_update_record B lane1.any_hit} lane1.record_miss
spare_gate spare_3_ao22_2 {A1 lane1.staged_01 A2 lane1.staged_23 B1 low_3 B2 low_3} lane1.all_staged

spare_gate spare_32_ao22_0 {A1 lane0.all_staged A2 lane0.record_miss B1 lane1.all_staged B2 lane1.record_miss} \
  record_dropped

# --------------------------------------------------------------------------
# STATUS.RECORD_DROPPED
# --------------------------------------------------------------------------

# The spare flop holds dropped_q and its QN, which also feeds the scan
# chain, gives the inverse. Only D moves, SE and SI stay as they are.
set flop [[ord::get_db_block] findInst spare_32_flop]
lappend used_spares spare_32_flop
dict set nets n_dropped [a0_net spare_32_flop_scan spare_32_flop]

# W1C clear: cfg_valid & cfg_write & is_status & cfg_write_data[1]
spare_gate spare_32_nor2_0 {A n_cfg_valid B n_cfg_write} config_write
spare_gate spare_32_nor2_1 {A n_is_status B n_cfg_write_data_1} status_write_1
spare_gate spare_32_ao22_1 {A1 config_write A2 status_write_1 B1 low_32 B2 low_32} dropped_clear

# Next state: ~core_rst & (record_dropped | (dropped_q & ~clear))
spare_gate spare_32_nor2_2 {A n_dropped B dropped_clear} dropped_hold
spare_gate spare_32_ao22_2 {A1 n_core_rst A2 record_dropped B1 n_core_rst B2 dropped_hold} dropped_next
rewire [$flop findITerm D] [dict get $nets dropped_next]

# Read: A0 leaves read_data_q[1] at 0 on a STATUS read, so bit 1 is the
# old next state or ~core_rst & cfg_valid & ~cfg_write & is_status &
# dropped_q.
spare_gate spare_32_nor2_3 {A n_is_status B n_dropped} status_dropped
spare_gate spare_32_nor2_4 {A n_cfg_valid B cfg_write} config_read
spare_gate spare_32_ao22_3 {A1 status_dropped A2 config_read B1 low_32 B2 low_32} dropped_read
spare_gate spare_32_ao22_4 {A1 read_data_1_next A2 read_data_1_next B1 n_core_rst B2 dropped_read} \
  read_data_1_a1
set read_flop [[ord::get_db_block] findInst {cfg_read_data\[1\]_reg}]
if {[[$read_flop findITerm D] getNet] ne [dict get $nets read_data_1_next]} {
  error "eco: cfg_read_data\[1\]_reg D is not on the A0 read net"
}
rewire [$read_flop findITerm D] [dict get $nets read_data_1_a1]

# --------------------------------------------------------------------------
# Cells after the change
# --------------------------------------------------------------------------

foreach cell $used_spares {
  set inst [[ord::get_db_block] findInst $cell]
  if {![string match *_flop $cell]} {
    $inst setDoNotTouch 1
  }
}

set after [cell_states $block]
if {[dict size $before] != [dict size $after]} {
  error "eco: [dict size $before] cells before, [dict size $after] after"
}
set changed 0
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    puts "eco: $name changed from {$state}"
    incr changed
  }
}
if {$changed} {
  error "eco: $changed cells added, removed, moved or resized"
}

set counts {}
foreach cell $used_spares {
  dict incr counts [[[[ord::get_db_block] findInst $cell] getMaster] getName]
}
puts "eco: [dict size $after] cells, none added, removed, moved or resized"
dict for {master count} $counts {
  puts [format "eco: %-22s %2d spare cells used" $master $count]
}

write_db $::env(OUTPUT_DB)
write_verilog $::env(OUTPUT_VERILOG)
