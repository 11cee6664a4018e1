# ==========================================================================
# mutate.tcl  Core shrunk to one point above the outline's bar
# ==========================================================================

# The same edit as the utilization check's case. The floorplan check must
# report the utilization too.

source tests/cases/utilization_over_bar/mutate.tcl
