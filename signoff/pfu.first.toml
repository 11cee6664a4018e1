# ==========================================================================
# pfu.first.toml  Build folders and hand-off lists of the first outline
# ==========================================================================

[vars]
flow_dir    = "build/pfu"
a1_dir      = "build/a1/pfu"
handoff_dir = "doc/handoff"
