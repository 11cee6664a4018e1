# ==========================================================================
# pfu.toml  Sign-off configuration of the pfu block
# ==========================================================================

include = "signoff/pfu.limits.toml"
design  = "design.json"

[files]
synth = "build/pfu/synth.v"
odb   = "build/pfu/final.odb"
gds   = "build/pfu/final.gds"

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
