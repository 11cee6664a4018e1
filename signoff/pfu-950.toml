# ==========================================================================
# pfu-950.toml  Sign-off configuration of the pfu block, 950 MHz grade
# ==========================================================================

include = ["signoff/pfu-950.limits.toml", "signoff/pfu.common.toml",
           "signoff/pfu.grade-950.toml", "signoff/pfu.first.toml",
           "signoff/pfu.a0.toml"]
name    = "pfu-950"
design  = "design-950.json"
