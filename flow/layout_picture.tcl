# ==========================================================================
# layout_picture.tcl  DEF of a checkpoint for the layout picture
# ==========================================================================

read_db $::env(INPUT_DB)
write_def $::env(OUTPUT_DEF)
