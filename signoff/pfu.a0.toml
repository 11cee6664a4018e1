# ==========================================================================
# pfu.a0.toml  Files of revision A0, shared by both grades and outlines
# ==========================================================================

[files]
synth = "$flow_dir/synth.v"
odb   = "$flow_dir/6_final.odb"
gds   = "$flow_dir/6_final.gds"

# --------------------------------------------------------------------------
# Runs beyond the design description's twelve
# --------------------------------------------------------------------------

# The design check takes at most twelve bench runs, so the ring set-up runs
# are a second bench of the same top. Release runs leave it out.
[[extra_bench]]
top      = "pfu_tb"
files    = ["tb/pfu_tb.sv"]
inc      = ["tb"]
plusargs = ["+test=ring_hub_reset", "+test=ring_resize"]

# --------------------------------------------------------------------------
# Committed hand-off files
# --------------------------------------------------------------------------

[[rebuilt]]
committed = "$handoff_dir/pfu_a0_pins.tsv"
built     = "$flow_dir/reports/pin_order.tsv"

[[rebuilt]]
committed = "$handoff_dir/pfu_a0_spares.tsv"
built     = "$flow_dir/reports/spare_map.tsv"
