# ==========================================================================
# power_breakdown.tcl  Cell groups, clock trees and hold cells for power
# ==========================================================================

source flow/setup.tcl
source flow/corners.tcl
read_corners {typical}
read_db $::env(INPUT_DB)
read_slvt_views
read_built_constraints constraints/pfu_func.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set table [open $::env(OUTPUT_TABLE) w]

# The timer escapes the dots and brackets of flattened names, and the
# power table of sign-off drops the escapes. Every name is written that way.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

# Sequential cells are the timer's registers. A cell with an output that
# carries a clock counts as clock, ahead of sequential, and macros as macro.
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [plain [get_full_name $inst]] 1
}
set clocked {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clocked [plain [get_full_name [$pin instance]]] 1
  }
}

set instances {}
set groups {}
foreach inst [$block getInsts] {
  set name   [plain [$inst getName]]
  set master [$inst getMaster]
  dict set instances $name $inst
  if {[$master isBlock]} {
    dict set groups $name macro
  } elseif {[dict exists $clocked $name]} {
    dict set groups $name clock
  } elseif {[dict exists $registers $name]} {
    dict set groups $name sequential
  } else {
    dict set groups $name combinational
  }
}

# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------

# A unit is the first part of a flattened name. Synthesis and repair give
# most logic cells bare names (_12345_, hold12), so such a cell takes the
# unit of the nearest named cell that it feeds, found by a walk back from
# every named cell at once. Clock nets are not walked. Tree cells carry
# the name of the net they drive, dots included, and form a unit of their own.
proc named_unit {name master} {
  if {[regexp {(^|/)(clkbuf|clkload|delaybuf)} $name]} { return clock_tree }
  if {[regexp {^([^./]+)[./]} $name -> unit]}          { return $unit }
  if {[string match spare_* $name]}                    { return spares }
  if {[regexp {^(TAPCELL|FILL|DECAP)} $master]}        { return physical }
  if {[string match *_reg $name]}                      { return top }
  return ""
}

set units {}
set walk {}
dict for {name inst} $instances {
  set unit [named_unit $name [[$inst getMaster] getName]]
  if {$unit eq ""} continue
  dict set units $name [list $unit name]
  if {$unit ni {spares physical clock_tree}} {
    lappend walk $inst $unit
  }
}
set walked {}
while {[llength $walk]} {
  set next {}
  foreach {inst unit} $walk {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[dict exists $walked [$net getId]]} continue
      dict set walked [$net getId] 1
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} continue
        set name [plain [[$source getInst] getName]]
        if {[dict exists $units $name] || [dict get $groups $name] eq "clock"} continue
        dict set units $name [list $unit fanout]
        lappend next [$source getInst] $unit
      }
    }
  }
  set walk $next
}

# Cells that feed only output ports belong to the top level, and clock
# buffers to the trees
dict for {name inst} $instances {
  if {![dict exists $units $name]} {
    dict set units $name [expr {[dict get $groups $name] eq "clock" ? {clock_tree tree} : {top ports}}]
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  puts $table [join [list cell $name [$master getName] [format %.4f $area] [dict get $groups $name] \
    {*}[dict get $units $name]] \t]
}

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

proc clock_kind {master} {
  switch -regexp -- $master {
    {^ICG}          { return gate }
    {^(BUF|HB)}     { return buffer }
    {^(INV|CKINV)}  { return inverter }
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Each tree is walked from its port. Level 1 is a cell on the port's net.
# A cell records its domain, level, nearest clock gate above it, and the
# register or macro clock pins, tree cells and other pins on its output.
set visited {}
set pending {}
foreach domain {clk_core clk_hub} {
  set port [$block findBTerm $domain]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "power_breakdown: clock port $domain is missing or unconnected"
  }
  lappend pending [list [$port getNet] $domain 0 - -]
}

while {[llength $pending]} {
  set pending [lassign $pending step]
  lassign $step net domain level gate parent
  set sinks 0
  set tree_loads 0
  set other_loads 0
  foreach iterm [loads $net] {
    set inst   [$iterm getInst]
    set name   [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    set kind   [clock_kind $master]
    if {[[$inst getMaster] isBlock]} {
      incr sinks
      puts $table [join [list macro $name $pin $domain $gate] \t]
      continue
    } elseif {$kind eq "gate" && $pin eq "CLK"} {
      incr tree_loads
    } elseif {[dict exists $registers $name]} {
      incr sinks
      if {[dict exists $visited $name]} {
        error "power_breakdown: register $name is clocked from two tree nets"
      }
      dict set visited $name 1
      puts $table [join [list register $name $pin $domain $gate] \t]
      continue
    } elseif {$kind in {buffer inverter}} {
      incr tree_loads
    } else {
      incr other_loads
      puts $table [join [list clock_load $name $pin $domain $level] \t]
      continue
    }
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    set next [output_net $inst]
    set below [expr {$kind eq "gate" ? $name : $gate}]
    if {$next eq "NULL"} {
      # The tree builder's dummy loads leave their output open
      puts $table [join [list clock $name $master $domain [expr {$level + 1}] load $gate 0 0 0] \t]
    } else {
      lappend pending [list $next $domain [expr {$level + 1}] $below [list $name $master $kind $gate]]
    }
  }
  if {$parent ne "-"} {
    lassign $parent name master kind above
    puts $table [join [list clock $name $master $domain $level $kind $above $sinks $tree_loads $other_loads] \t]
  }
}

# Registers that neither tree reaches
dict for {name flag} $registers {
  if {![dict exists $visited $name]} {
    if {![dict exists $instances $name]} {
      error "power_breakdown: register $name is not in the database"
    }
    set master [[dict get $instances $name] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      puts $table [join [list register $name - none -] \t]
    }
  }
}

# --------------------------------------------------------------------------
# Hold cells
# --------------------------------------------------------------------------

proc chain_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A scan hop is a run of single-load buffers from a register's Q or QN to
# a scan flop's SI pin. The register's own net may carry other loads.
proc path_kind {inst} {
  global registers
  set current $inst
  while 1 {
    set net [output_net $current]
    if {$net eq "NULL"} { return functional }
    set next [loads $net]
    if {[llength $next] != 1 || [llength [$net getBTerms]]} { return functional }
    set load [[lindex $next 0] getInst]
    set pin  [[[lindex $next 0] getMTerm] getName]
    if {[dict exists $registers [plain [$load getName]]]} {
      if {$pin eq "SI" && [string match SDF* [[$load getMaster] getName]]} break
      return functional
    }
    if {![chain_buffer $load]} { return functional }
    set current $load
  }
  set current $inst
  while 1 {
    set net [input_net $current]
    if {$net eq "NULL"} { return functional }
    set source [driver $net]
    if {$source eq "NULL"} { return functional }
    set upstream [$source getInst]
    if {[dict exists $registers [plain [$upstream getName]]]} {
      if {[[$source getMTerm] getName] in {Q QN}} { return "scan hop" }
      return functional
    }
    if {![chain_buffer $upstream] || [llength [loads $net]] != 1 || [llength [$net getBTerms]]} {
      return functional
    }
    set current $upstream
  }
}

foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![regexp {(^|/)hold[0-9]+$} $name] && ![string match HB* $master]} continue
  puts $table [join [list hold $name $master [path_kind $inst]] \t]
}

close $table
puts "power_breakdown: structure of [llength [$block getInsts]] instances written"
