# ==========================================================================
# view_sdc.tcl  Constraints of one mode as the block was closed
# ==========================================================================

source flow/setup.tcl
source flow/corners.tcl
read_corners {slow}
read_db $::env(INPUT_DB)
read_slvt_views
read_spef $::env(INPUT_SPEF)

# Written from the built trees, so that each port budget holds the
# number that the block was closed against, not the query behind it.
set mode $::env(MODE)
read_built_constraints constraints/pfu_$mode.sdc
write_sdc -no_timestamp $::env(OUTPUT_SDC)
