# ==========================================================================
# compare.tcl  Cell and connection comparison with the A0 database
# ==========================================================================

# --------------------------------------------------------------------------
# Reference database
# --------------------------------------------------------------------------

# The A0 database is read beside the working one and never written
proc read_reference {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# Master, origin, orientation and placement status of every cell, fill and
# taps included
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}

# Stops on any cell added, removed, moved, resized, turned or released
proc compare_cells {reference block prefix} {
  set before [cell_states $reference]
  set after  [cell_states $block]
  set changed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      puts "$prefix: $name removed, was {$state}"
      incr changed
    } elseif {[dict get $after $name] ne $state} {
      puts "$prefix: $name changed from {$state} to {[dict get $after $name]}"
      incr changed
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      puts "$prefix: $name added, {$state}"
      incr changed
    }
  }
  if {$changed} {
    error "$prefix: $changed cells differ from the A0 database"
  }
  puts "$prefix: [dict size $after] cells, each with the master, place, orientation and status of A0"
}

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Signal nets that are new or whose pins differ from A0, by name
proc changed_nets {reference block} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set old [$reference findNet [$net getName]]
    if {$old eq "NULL" || [net_pins $old] ne [net_pins $net]} {
      dict set changed [$net getName] $net
    }
  }
  return $changed
}
