# ==========================================================================
# pfu.a0.toml  Files of revision A0, shared by both grades and outlines
# ==========================================================================

[files]
synth = "$flow_dir/synth.v"
odb   = "$flow_dir/6_final.odb"
gds   = "$flow_dir/6_final.gds"

# --------------------------------------------------------------------------
# Committed hand-off files
# --------------------------------------------------------------------------

[[rebuilt]]
committed = "$handoff_dir/pfu_a0_pins.tsv"
built     = "$flow_dir/reports/pin_order.tsv"

[[rebuilt]]
committed = "$handoff_dir/pfu_a0_spares.tsv"
built     = "$flow_dir/reports/spare_map.tsv"
