# ==========================================================================
# view_timing.tcl  Liberty timing view of the routed block
# ==========================================================================

source flow/setup.tcl
source flow/corners.tcl

# One corner a session. With several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the parent.
set corner $::env(CORNER)
read_corners [list $corner]
read_db $::env(INPUT_DB)
read_slvt_views
read_spef $::env(INPUT_SPEF)

# --------------------------------------------------------------------------
# Constraints without the outside world
# --------------------------------------------------------------------------

# The model's tables are indexed by input slew and output load, so the
# interface's driving cells and loads are left out. A clock port's driving
# cell would otherwise be counted into every arc.
rename ::set_driving_cell ::kept_set_driving_cell
rename ::set_load ::kept_set_load
proc ::set_driving_cell {args} {}
proc ::set_load {args} {}
read_built_constraints constraints/pfu_func.sdc
rename ::set_driving_cell {}
rename ::set_load {}
rename ::kept_set_driving_cell ::set_driving_cell
rename ::kept_set_load ::set_load

# --------------------------------------------------------------------------
# Model
# --------------------------------------------------------------------------

set tag [string tolower [dict get $corner_tags $corner]]
write_timing_model -library_name pfu_$tag -cell_name pfu $::env(OUTPUT_LIB)
