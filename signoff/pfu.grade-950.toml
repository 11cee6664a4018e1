# ==========================================================================
# pfu.grade-950.toml  Modes of the 950 MHz grade
# ==========================================================================

# The functional SDC takes the core clock's period from CORE_PERIOD_PS, so
# that each grade is timed at its own period on the same layout. Scan shift
# runs both clocks at 10 ns in either grade.
[[mode]]
name = "func"
sdc  = ["constraints/pfu_func.sdc"]
vars = { CORE_PERIOD_PS = "1052" }

[[mode]]
name = "shift"
sdc  = ["constraints/pfu_shift.sdc"]
vars = { CORE_PERIOD_PS = "1052" }
