# ==========================================================================
# pfu-c-950.toml  Compact outline, revision A0, 950 MHz grade
# ==========================================================================

include = ["signoff/pfu-c-950.limits.toml", "signoff/pfu.common.toml",
           "signoff/pfu.grade-950.toml", "signoff/pfu.compact.toml",
           "signoff/pfu.a0.toml"]
name    = "pfu-c-950"
design  = "design-950.json"
