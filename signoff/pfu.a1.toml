# ==========================================================================
# pfu.a1.toml  Files and targets of revision A1, shared by both grades and outlines
# ==========================================================================

[files]
synth = "build/a1/synth/synth.v"
odb   = "$a1_dir/6_final.odb"
gds   = "$a1_dir/6_final.gds"

# --------------------------------------------------------------------------
# Metal-only change
# --------------------------------------------------------------------------

# A1 rewires spare cells of the routed A0 database. Signal wires and their
# vias may change on M1 to M7. The power mesh on M8 and M9 and every cell,
# fill and tap stay as they are.
[frozen]
start  = "$flow_dir/6_final.odb"
keep   = ["placement", "base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "revision A1 is a metal-only change on the spare cells of A0"

# --------------------------------------------------------------------------
# A1 targets
# --------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# A0 runs that the twelve-run bench leaves out. A release counts only the
# twelve, so hash stays among them because it alone catches two hash unit
# mutants of the draw. link goes here instead, since A1 leaves the hub link
# and ring writer as they are in A0. a1_drop_clear needs a probe inside the
# design, which a sign-off bench may not have, so it runs in make a1-bench
# only.
[[extra_bench]]
top      = "pfu_tb"
files    = ["build/a1/tb/pfu_tb.sv"]
inc      = ["build/a1/tb"]
defines  = ["PFU_A1"]
plusargs = ["+test=handoff", "+test=link", "+test=core_reset", "+test=ring_hub_reset",
            "+test=ring_resize"]

# --------------------------------------------------------------------------
# Committed hand-off files
# --------------------------------------------------------------------------

[[rebuilt]]
committed = "$handoff_dir/pfu_a1_pins.tsv"
built     = "$a1_dir/reports/pin_order.tsv"

[[rebuilt]]
committed = "$handoff_dir/pfu_a1_spares.tsv"
built     = "$a1_dir/reports/spare_map.tsv"
