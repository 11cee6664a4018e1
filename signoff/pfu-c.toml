# ==========================================================================
# pfu-c.toml  Compact outline, revision A0, 850 MHz grade
# ==========================================================================

include = ["signoff/pfu-c.limits.toml", "signoff/pfu.common.toml",
           "signoff/pfu.grade-850.toml", "signoff/pfu.compact.toml",
           "signoff/pfu.a0.toml"]
name    = "pfu-c"
design  = "design.json"
