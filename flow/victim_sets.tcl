# ==========================================================================
# victim_sets.tcl  Start and end points of the paths that the A1 victim
#                  change edits
# ==========================================================================

# Sourced by victim_paths.tcl, which checks their reserve, and by
# victim_reserve.tcl, which keeps it in the ECO stage. The victim choice
# starts at each lane's order and staged registers, read and forwarded, and
# reaches the table macros only at their chip enables.

proc victim_order_registers {} {
  get_cells {
    table_unit.lane*.way_order[*]_reg table_unit.lane*.way_staged[*]_reg
    table_unit.lane*.forward_below[*]_reg table_unit.lane*.forward_not_above[*]_reg
    table_unit.lane*.forward_same_reg table_unit.lane*.written_mask[*]_reg
    table_unit.lane*.written_staged[*]_reg}
}

proc victim_enables {} {
  get_pins {table_unit.lane*.way[*].ram.macro/ce_in}
}

# The A1 ECO's own table of A0 nets, as a flat list of role, net and
# driving cell
proc a1_net_table {} {
  set file [open eco/a1/eco.tcl]
  set text [read $file]
  close $file
  if {![regexp {foreach \{name net driver\} \{([^\}]*(?:\{[^\}]*\}[^\}]*)*)\} \{\s*dict set nets} $text -> table]} {
    error "a1_net_table: the A0 net table of eco/a1/eco.tcl was not found"
  }
  return $table
}

# The nets that A1 taps, read from the A1 ECO's own table of A0 nets so
# that the two lists can't drift apart, in one class: "victim" (the order
# fix-up that A1 rebuilds), "lane" (staged, hit and update nets, whose
# paths reach the table write data), "status" (the STATUS read data and
# request valid, whose read mux A1 rebuilds) or "configuration" (the other
# configuration and reset nets). Each tap loads its net with a wire to a
# spare.
proc a1_tap_nets {class} {
  set names {}
  set count 0
  foreach {role net driver} [a1_net_table] {
    incr count
    if {[string match *fix_order* $role]} {
      set found victim
    } elseif {[string match lane* $role]} {
      set found lane
    } elseif {$role in {read_data_1_next n_cfg_valid}} {
      set found status
    } else {
      set found configuration
    }
    if {$found eq $class} {
      lappend names $net
    }
  }
  if {$count < 30 || ![llength $names]} {
    error "a1_tap_nets: $count nets read from eco/a1/eco.tcl, none of class $class"
  }
  return $names
}

# Output pin that drives a net of the database
proc net_driver_pin {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "net $name is missing"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  error "net $name has no driver"
}

# Least setup slack of the paths through one net, in ps, with its endpoint
proc through_slack {net} {
  set worst 1e30
  set endpoint ""
  foreach path [find_timing_paths -through [net_driver_pin $net] -path_delay max -group_path_count 1 \
                  -endpoint_path_count 1] {
    if {[get_property $path slack] < $worst} {
      set worst [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $endpoint]
}
