# ==========================================================================
# pfu-c-a1.toml  Compact outline, revision A1, 850 MHz grade
# ==========================================================================

include = ["signoff/pfu-c.limits.toml", "signoff/pfu.common.toml",
           "signoff/pfu.grade-850.toml", "signoff/pfu.compact.toml",
           "signoff/pfu.a1.toml"]
name    = "pfu-c-a1"
design  = "eco/a1/design.json"
