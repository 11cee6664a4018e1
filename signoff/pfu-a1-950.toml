# ==========================================================================
# pfu-a1-950.toml  Sign-off configuration of revision A1, 950 MHz grade
# ==========================================================================

include = ["signoff/pfu-950.limits.toml", "signoff/pfu.common.toml",
           "signoff/pfu.grade-950.toml", "signoff/pfu.first.toml",
           "signoff/pfu.a1.toml"]
name    = "pfu-a1-950"
design  = "eco/a1/design-950.json"
