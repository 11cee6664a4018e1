# ==========================================================================
# pfu_func.sdc  Functional mode constraints of pfu
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The core clock's period is the grade's: 1176 ps at 850 MHz, 1052 ps at
# 950 MHz. Sign-off's modes and the flow pass it as CORE_PERIOD_PS; without
# it the SDC times the 850 MHz grade.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period_ps $::env(CORE_PERIOD_PS)
} else {
  set core_period_ps 1176
}
if {$core_period_ps ni {1176 1052}} {
  error "CORE_PERIOD_PS $core_period_ps is neither grade's period (1176 or 1052)"
}
create_clock -name clk_core -period $core_period_ps [get_ports clk_core]
create_clock -name clk_hub  -period 1000 [get_ports clk_hub]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan enable is held low in functional mode, so scan flops capture D and
# the clock gates follow their functional enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/pfu_interface.sdc
