# ==========================================================================
# pfu-c-950.limits.toml  Limits of the pfu block, compact outline, 950 MHz grade
# ==========================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0               # static drop on each rail

[timing]
max_delay_ns = 1.0              # crossing bound, one hub period

# --------------------------------------------------------------------------
# Clocks, functional mode
# --------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.052          # 950 MHz grade
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "clk_hub"
modes          = ["func"]
period_ns      = 1.0            # 1.0 GHz, asynchronous to clk_core
uncertainty_ns = [0.010, 0.030]

# --------------------------------------------------------------------------
# Clocks, scan shift mode
# --------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0           # 100 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "clk_hub"
modes          = ["shift"]
period_ns      = 10.0           # 100 MHz
uncertainty_ns = [0.010, 0.030]

# --------------------------------------------------------------------------
# Port budgets, functional mode
# --------------------------------------------------------------------------

# Sampler fault ports, west edge
[[timing.port]]
name      = "smp*"
modes     = ["func"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.600]
against   = "mean"

# Hub write link, east edge
[[timing.port]]
name      = "hub_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]
against   = "mean"

# --------------------------------------------------------------------------
# Layers and power
# --------------------------------------------------------------------------

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64    = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# --------------------------------------------------------------------------
# Throughput
# --------------------------------------------------------------------------

# Records accepted per 1,000 core cycles, hashes spread evenly
[[goal]]
figure = "bench_records_per_kcycle"
min    = 800

# Descriptors sent per 1,000 hub cycles within a pass
[[goal]]
figure = "bench_descriptors_per_khcycle"
min    = 1000

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Die of the compact outline: 1.5:1, at most 23,500 um2, a fifth below the
# first outline's 29,307 um2. Release 1.2's cells, spares, taps and macros
# (14,684 um2) fill about 64% of the core that this die leaves.
[[goal]]
figure = "die_area_um2"
max    = 23500

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# Standard-cell power at the workload activity, run at this grade's clock.
# The 850 MHz budget of 8.2 mW with its core-clock share (7.5 mW) scaled by
# 950/850 and the hub-clock share (0.7 mW: clk_hub tree, hub registers and
# leakage) kept. The macros' share is left out, since it is set by their
# models and the per-macro figures above.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 9.08
