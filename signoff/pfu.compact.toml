# ==========================================================================
# pfu.compact.toml  Build folders and hand-off lists of the compact outline
# ==========================================================================

[vars]
flow_dir    = "build/pfu-c"
a1_dir      = "build/a1-c/pfu"
handoff_dir = "doc/handoff/compact"
