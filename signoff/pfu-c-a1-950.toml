# ==========================================================================
# pfu-c-a1-950.toml  Compact outline, revision A1, 950 MHz grade
# ==========================================================================

include = ["signoff/pfu-c-950.limits.toml", "signoff/pfu.common.toml",
           "signoff/pfu.grade-950.toml", "signoff/pfu.compact.toml",
           "signoff/pfu.a1.toml"]
name    = "pfu-c-a1-950"
design  = "eco/a1/design-950.json"
