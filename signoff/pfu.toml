# ==========================================================================
# pfu.toml  Sign-off configuration of the pfu block, 850 MHz grade
# ==========================================================================

include = ["signoff/pfu.limits.toml", "signoff/pfu.common.toml",
           "signoff/pfu.grade-850.toml", "signoff/pfu.first.toml",
           "signoff/pfu.a0.toml"]
design  = "design.json"
