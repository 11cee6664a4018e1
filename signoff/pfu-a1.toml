# ==========================================================================
# pfu-a1.toml  Sign-off configuration of revision A1, 850 MHz grade
# ==========================================================================

include = ["signoff/pfu.limits.toml", "signoff/pfu.common.toml",
           "signoff/pfu.grade-850.toml", "signoff/pfu.first.toml",
           "signoff/pfu.a1.toml"]
name    = "pfu-a1"
design  = "eco/a1/design.json"
