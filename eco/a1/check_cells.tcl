# ==========================================================================
# check_cells.tcl  Every cell of a database against routed A0
# ==========================================================================

source eco/a1/compare.tcl

read_db $::env(INPUT_DB)
compare_cells [read_reference $::env(REFERENCE_DB)] [ord::get_db_block] cells
