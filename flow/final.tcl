# ==========================================================================
# final.tcl  Fill of the routed layout and its DEF for streaming
# ==========================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Plain fillers only. The kit's decap cells carry an M1 obstruction that
# can break spacing to wires already routed beside it. Each gap takes the
# filler of its neighbours' threshold implant.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_supply_pins
check_placement -verbose

# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
