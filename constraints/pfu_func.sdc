# ==========================================================================
# pfu_func.sdc  Functional mode constraints of pfu
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_hub  -period 1000 [get_ports clk_hub]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan enable is held low in functional mode, so scan flops capture D and
# the clock gates follow their functional enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/pfu_interface.sdc
