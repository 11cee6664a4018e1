# ==========================================================================
# view_physical.tcl  Abstract and netlists of the routed block
# ==========================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)

set views $::env(VIEW_DIR)

# --------------------------------------------------------------------------
# Abstract and netlists
# --------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/pfu.lef
write_verilog $views/pfu.v
write_verilog -include_pwr_gnd $views/pfu_pg.v
