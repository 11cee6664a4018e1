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
