# ==========================================================================
# final.tcl  A1 final database, DEF, netlist and extraction
# ==========================================================================

source flow/setup.tcl
source flow/corners.tcl
source eco/a1/compare.tcl
read_corners {slow fast}
read_db $::env(INPUT_DB)
read_slvt_views

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Cells against A0
# --------------------------------------------------------------------------

# Fill and taps stay exactly as A0 placed them, so the fill of A0 is the
# fill of A1 and none is placed again.
set reference [read_reference $::env(REFERENCE_DB)]
compare_cells $reference $block final
check_supply_pins

# --------------------------------------------------------------------------
# Wires against A0
# --------------------------------------------------------------------------

# A net whose wire differs in length or in the number of its wire entries
# was routed again. The router may move nets beside the changed ones.
set changed [changed_nets $reference $block]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name] || [$net getSigType] in {POWER GROUND}} continue
  set old [$reference findNet $name]
  set wire [$net getWire]
  set old_wire [$old getWire]
  if {$wire eq "NULL" || $old_wire eq "NULL"} {
    if {$wire ne $old_wire} {
      error "final: $name has lost or gained its wire"
    }
    continue
  }
  if {[$wire length] != [$old_wire length] || [$wire count] != [$old_wire count]} {
    incr rerouted
  }
}
puts "final: [dict size $changed] changed nets, $rerouted other nets rerouted by the router"

# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------

set stem [file rootname $::env(OUTPUT_DB)]
write_db $::env(OUTPUT_DB)
write_def $stem.def
write_verilog $stem.v

# The kit has one set of extraction rules, read for each corner as in A0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file dirname $::env(OUTPUT_DB)]/5_eco.spef
puts "final: $::env(OUTPUT_DB), $stem.def, $stem.v and 5_eco.spef written"
