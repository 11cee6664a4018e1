# ==========================================================================
# write_netlist.tcl  Gate netlist of a checkpoint for simulation
# ==========================================================================

read_db $::env(INPUT_DB)
write_verilog $::env(OUTPUT_VERILOG)
