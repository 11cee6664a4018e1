# ==========================================================================
# eco.tcl  Revision A1 logic on the spare cells of routed A0
# ==========================================================================

# Only odb connection edits are made here. The A0 nets below were found by
# their functions over the named registers of the routed A0 netlist, and
# each one is checked against its driver before it is used, so a database
# rebuilt with other net names stops the script.

source eco/a1/compare.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set reference [read_reference $::env(INPUT_DB)]

# --------------------------------------------------------------------------
# Spare clusters
# --------------------------------------------------------------------------

# Each group of the change takes its gates from its clusters in order. The
# targeted clusters were placed beside the A1 logic for this change. The
# grid clusters of earlier A0 databases serve for trials only.
set plans {
  targeted {lane0 spare_lane0          lane1 spare_lane1          status spare_status}
  grid     {lane0 {spare_28 spare_1}   lane1 {spare_24 spare_3}   status spare_32}
}
if {![dict exists $plans $::env(SPARE_PLAN)]} {
  error "eco: no spare plan $::env(SPARE_PLAN)"
}
set clusters [dict get $plans $::env(SPARE_PLAN)]
foreach cluster [concat {*}[dict values $clusters]] {
  if {[$block findInst ${cluster}_tie] eq "NULL" || [$block findNet ${cluster}_low] eq "NULL"} {
    error "eco: spare cluster $cluster is missing"
  }
}
puts "eco: spare plan $::env(SPARE_PLAN), clusters [concat {*}[dict values $clusters]]"

# --------------------------------------------------------------------------
# Connection helpers
# --------------------------------------------------------------------------

set used_spares {}

# An A0 net, checked against the instance that drives it
proc a0_net {name driver} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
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

proc rewire {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The first unused gate of a kind in the group's clusters, with its cluster.
# A gate whose output already drives a net is not free.
proc free_spare {group kind} {
  global clusters used_spares
  set block [ord::get_db_block]
  foreach cluster [dict get $clusters $group] {
    for {set index 0} {[set inst [$block findInst ${cluster}_${kind}_$index]] ne "NULL"} {incr index} {
      if {[$inst getName] in $used_spares || [[$inst findITerm Y] getNet] ne "NULL"} continue
      return [list $inst $cluster]
    }
  }
  error "eco: no $kind spare left in [dict get $clusters $group]"
}

# The spare cluster nearest to a net's driver that has a free gate of a kind
proc nearest_cluster {net kind} {
  global used_spares
  set block [ord::get_db_block]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set best ""
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z0-9]+)_tie$} [$inst getName] -> cluster]} continue
    for {set index 0} {[set gate [$block findInst ${cluster}_${kind}_$index]] ne "NULL"} {incr index} {
      if {[$gate getName] in $used_spares || [[$gate findITerm Y] getNet] ne "NULL"} continue
      lassign [$gate getLocation] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cluster]
      }
      break
    }
  }
  if {$best eq ""} {
    error "eco: no free $kind spare for [$net getName]"
  }
  puts [format "eco: %s tapped at %s, %.1f um from its driver" [$net getName] [lindex $best 1] \
    [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
  return [lindex $best 1]
}

# A spare gate of the group whose output gets a new net. An input left out
# of the list stays on the cluster's tie-low net, so AO22 with B1 and B2
# left low is an AND2. The gate's A0 hold against repair is lifted while
# it is rewired.
proc spare_gate {group kind inputs output} {
  global used_spares nets
  lassign [free_spare $group $kind] inst cluster
  $inst setDoNotTouch 0
  lappend used_spares [$inst getName]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    set pin [$mterm getName]
    if {[dict exists $inputs $pin]} {
      rewire $iterm [dict get $nets [dict get $inputs $pin]]
    } elseif {[[$iterm getNet] getName] ne "${cluster}_low"} {
      error "eco: [$inst getName]/$pin is not on ${cluster}_low"
    }
  }
  set new [odb::dbNet_create [ord::get_db_block] $output]
  if {$new eq "NULL"} {
    error "eco: net $output exists already"
  }
  rewire [$inst findITerm Y] $new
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
    if {[[$iterm getInst] getName] in $used_spares} continue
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
  lane0.n_fix_staged_0  _15894_  _22040_
  lane0.n_fix_staged_1  _15903_  _22049_
  lane0.n_fix_staged_2  _15882_  _22028_
  lane0.n_fix_staged_3  _15934_  _22084_
  lane0.n_fix_order_0   _15973_  _22129_
  lane0.fix_order_1     _15960_  _22115_
  lane0.fix_order_2     _15986_  _22143_
  lane0.fix_order_3     _15957_  _22112_
  lane0.fix_order_4     _15976_  _22132_
  lane0.fix_order_5     _15953_  _22108_
  lane0.any_hit         _15945_  _22100_
  lane0.n_update_record _15943_  _22098_
  lane1.n_fix_staged_0  _16968_  _23563_
  lane1.n_fix_staged_1  _16976_  _23571_
  lane1.n_fix_staged_2  _16955_  _23550_
  lane1.n_fix_staged_3  _17012_  _23610_
  lane1.n_fix_order_0   _17048_  _23653_
  lane1.fix_order_0     _17059_  _23665_
  lane1.fix_order_1     _17036_  _23640_
  lane1.fix_order_2     _17062_  _23668_
  lane1.fix_order_3     _17033_  _23637_
  lane1.fix_order_4     _17051_  _23656_
  lane1.fix_order_5     _17029_  _23633_
  lane1.any_hit         _18635_  _25871_
  lane1.n_update_record _17065_  _23671_
  n_cfg_valid           _18196_  _25243_
  n_cfg_write           _20119_  _28021_
  cfg_write             cfg_write                  config_unit/_1949_
  n_cfg_write_data_1    config_unit/_0185_         {config_unit/cfg_write_data\[1\]_reg}
  n_is_status           _18326_  _25428_
  n_core_rst            _05075_  _28275_
  read_data_1_next      _04808_  _25426_
} {
  dict set nets $name [a0_net $net $driver]
}

# --------------------------------------------------------------------------
# Victim order
# --------------------------------------------------------------------------

# victim_order[k] = fix_staged[hi] | (~fix_staged[lo] & fix_order[k]) for
# k = 0, 1, 3, 4, 5, and victim_order[2] = ~fix_staged[0] & (fix_staged[3]
# | fix_order[2]). An inverse A0 net is replaced by the inverse, which is
# also one AO22: ~fix_staged[hi] & (fix_staged[lo] | ~fix_order[k]).

# Lane 0
spare_gate lane0 inv {A lane0.n_fix_staged_0} lane0.fix_staged_0
spare_gate lane0 inv {A lane0.n_fix_staged_2} lane0.fix_staged_2
spare_gate lane0 inv {A lane0.n_fix_staged_3} lane0.fix_staged_3

spare_gate lane0 ao22 {A1 lane0.n_fix_staged_1 A2 lane0.fix_staged_0 B1 lane0.n_fix_staged_1 B2 lane0.n_fix_order_0} \
  lane0.n_victim_order_0
spare_gate lane0 ao22 {A1 lane0.n_fix_staged_0 A2 lane0.fix_order_1 B1 lane0.fix_staged_2 B2 lane0.fix_staged_2} \
  lane0.victim_order_1
spare_gate lane0 ao22 {A1 lane0.n_fix_staged_0 A2 lane0.fix_staged_3 B1 lane0.n_fix_staged_0 B2 lane0.fix_order_2} \
  lane0.victim_order_2
spare_gate lane0 ao22 {A1 lane0.n_fix_staged_1 A2 lane0.fix_order_3 B1 lane0.fix_staged_2 B2 lane0.fix_staged_2} \
  lane0.victim_order_3
spare_gate lane0 ao22 {A1 lane0.n_fix_staged_1 A2 lane0.fix_order_4 B1 lane0.fix_staged_3 B2 lane0.fix_staged_3} \
  lane0.victim_order_4
spare_gate lane0 ao22 {A1 lane0.n_fix_staged_2 A2 lane0.fix_order_5 B1 lane0.fix_staged_3 B2 lane0.fix_staged_3} \
  lane0.victim_order_5

# Lane 1
spare_gate lane1 inv {A lane1.n_fix_staged_0} lane1.fix_staged_0
spare_gate lane1 inv {A lane1.n_fix_staged_1} lane1.fix_staged_1
spare_gate lane1 inv {A lane1.n_fix_staged_2} lane1.fix_staged_2
spare_gate lane1 inv {A lane1.n_fix_staged_3} lane1.fix_staged_3

spare_gate lane1 ao22 {A1 lane1.n_fix_staged_1 A2 lane1.fix_staged_0 B1 lane1.n_fix_staged_1 B2 lane1.n_fix_order_0} \
  lane1.n_victim_order_0
spare_gate lane1 ao22 {A1 lane1.n_fix_staged_0 A2 lane1.fix_order_0 B1 lane1.fix_staged_1 B2 lane1.fix_staged_1} \
  lane1.victim_order_0
spare_gate lane1 ao22 {A1 lane1.n_fix_staged_0 A2 lane1.fix_order_1 B1 lane1.fix_staged_2 B2 lane1.fix_staged_2} \
  lane1.victim_order_1
spare_gate lane1 ao22 {A1 lane1.n_fix_staged_0 A2 lane1.fix_staged_3 B1 lane1.n_fix_staged_0 B2 lane1.fix_order_2} \
  lane1.victim_order_2
spare_gate lane1 ao22 {A1 lane1.n_fix_staged_1 A2 lane1.fix_order_3 B1 lane1.fix_staged_2 B2 lane1.fix_staged_2} \
  lane1.victim_order_3
spare_gate lane1 ao22 {A1 lane1.n_fix_staged_1 A2 lane1.fix_order_4 B1 lane1.fix_staged_3 B2 lane1.fix_staged_3} \
  lane1.victim_order_4
spare_gate lane1 ao22 {A1 lane1.n_fix_staged_2 A2 lane1.fix_order_5 B1 lane1.fix_staged_3 B2 lane1.fix_staged_3} \
  lane1.victim_order_5

# The order nets are a complete cut between the order registers and the
# victim logic, so their loads move as a whole. The inverter that lane 0
# and lane 1 hang on fix_order[5] moves with them and gives the inverse.
foreach {old new} {
  lane0.n_fix_order_0 lane0.n_victim_order_0
  lane0.fix_order_1   lane0.victim_order_1
  lane0.fix_order_2   lane0.victim_order_2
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

# update_record lies on A0 paths to the table write data with little slack
# (lane 0 kept 47.8 ps at SS), and a lane cluster 30 um away cost it 62 ps.
# Each lane therefore taps it with a buffer of the spare cluster nearest to
# its driver, which then carries it to the lane cluster.
foreach lane {lane0 lane1} {
  dict set clusters ${lane}_tap [nearest_cluster [dict get $nets $lane.n_update_record] buf]
  spare_gate ${lane}_tap buf [list A $lane.n_update_record] $lane.n_update_record_tap
}

# record_dropped = update_record & ~any_hit & (&fix_staged), in three NOR2
# and two AND2 a lane. The lane's BUFx4f drives the term over the 90 to
# 140 um to the STATUS cluster, where one AO22 merges the lanes.
foreach lane {lane0 lane1} {
  spare_gate $lane nor2 [list A $lane.n_fix_staged_0 B $lane.n_fix_staged_1] $lane.staged_01
  spare_gate $lane nor2 [list A $lane.n_fix_staged_2 B $lane.n_fix_staged_3] $lane.staged_23
  spare_gate $lane nor2 [list A $lane.n_update_record_tap B $lane.any_hit] $lane.record_miss
  spare_gate $lane ao22 [list A1 $lane.staged_01 A2 $lane.staged_23] $lane.all_staged
  spare_gate $lane ao22 [list A1 $lane.all_staged A2 $lane.record_miss] $lane.drop_term
  spare_gate $lane buf  [list A $lane.drop_term] $lane.record_dropped
}

spare_gate status ao22 {A1 lane0.record_dropped A2 lane0.record_dropped B1 lane1.record_dropped B2 lane1.record_dropped} \
  record_dropped

# --------------------------------------------------------------------------
# STATUS.RECORD_DROPPED
# --------------------------------------------------------------------------

# The spare flop holds dropped_q and its QN, which also feeds the scan
# chain, gives the inverse. Only D moves, SE and SI stay as they are.
set flop_name [lindex [dict get $clusters status] 0]_flop
set flop [$block findInst $flop_name]
set scan_net [[$flop findITerm QN] getNet]
if {$scan_net eq "NULL"} {
  error "eco: $flop_name has no scan net on QN"
}
dict set nets n_dropped [a0_net [$scan_net getName] $flop_name]
lappend used_spares $flop_name

# W1C clear: cfg_valid & cfg_write & is_status & cfg_write_data[1]
spare_gate status nor2 {A n_cfg_valid B n_cfg_write} config_write
spare_gate status nor2 {A n_is_status B n_cfg_write_data_1} status_write_1
spare_gate status ao22 {A1 config_write A2 status_write_1} dropped_clear

# Next state: ~core_rst & (record_dropped | (dropped_q & ~clear))
spare_gate status nor2 {A n_dropped B dropped_clear} dropped_hold
spare_gate status ao22 {A1 n_core_rst A2 record_dropped B1 n_core_rst B2 dropped_hold} dropped_next
rewire [$flop findITerm D] [dict get $nets dropped_next]

# Read: A0 leaves read_data_q[1] at 0 on a STATUS read, so bit 1 is the
# old next state or ~core_rst & cfg_valid & ~cfg_write & is_status &
# dropped_q.
spare_gate status nor2 {A n_is_status B n_dropped} status_dropped
spare_gate status nor2 {A n_cfg_valid B cfg_write} config_read
spare_gate status ao22 {A1 status_dropped A2 config_read} dropped_read
spare_gate status ao22 {A1 read_data_1_next A2 read_data_1_next B1 n_core_rst B2 dropped_read} \
  read_data_1_a1
set read_flop [$block findInst {cfg_read_data\[1\]_reg}]
if {[[$read_flop findITerm D] getNet] ne [dict get $nets read_data_1_next]} {
  error "eco: cfg_read_data\[1\]_reg D is not on the A0 read net"
}
rewire [$read_flop findITerm D] [dict get $nets read_data_1_a1]

# --------------------------------------------------------------------------
# Cells after the change
# --------------------------------------------------------------------------

foreach cell $used_spares {
  if {![string match *_flop $cell]} {
    [$block findInst $cell] setDoNotTouch 1
  }
}

compare_cells $reference $block eco

set counts {}
foreach cell $used_spares {
  regexp {^(spare_[a-z0-9]+)_} $cell -> cluster
  dict incr counts [format "%-13s %s" $cluster [[[$block findInst $cell] getMaster] getName]]
}
dict for {kind count} [lsort -stride 2 -index 0 $counts] {
  puts [format "eco: %-36s %2d spare cells used" $kind $count]
}
puts "eco: [llength $used_spares] spare cells used, [dict size [changed_nets $reference $block]] nets changed"

write_db $::env(OUTPUT_DB)
