# ==========================================================================
# pfu.toml  Sign-off configuration of the pfu block
# ==========================================================================

include = "signoff/pfu.limits.toml"
design  = "design.json"

[files]
synth = "build/pfu/synth.v"
odb   = "build/pfu/6_final.odb"
gds   = "build/pfu/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pfu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfu_shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets beyond the specification's
# --------------------------------------------------------------------------

# The functional budgets hold in shift mode too, where the SDC keeps them.
[[timing.port]]
name      = "smp*"
modes     = ["shift"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "hub_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]

# Scan ports get half a period of their chain's clock
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.000]
output_ns = [0.0, 5.000]

# Drivers and loads outside the block
[[timing.port]]
name   = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The kit's models OR a write into the old word and, for the register file,
# have other ports than its LEF, so both take the project's own models.
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"
