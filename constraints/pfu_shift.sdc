# ==========================================================================
# pfu_shift.sdc  Scan shift mode constraints of pfu
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_hub  -period 10000 [get_ports clk_hub]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan enable is held high for the whole shift, so every scan flop takes SI
# and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

source constraints/pfu_interface.sdc
