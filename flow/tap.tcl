# ==========================================================================
# tap.tcl  Well taps, end caps and macro row halos
# ==========================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)

# Rows stop 2 um short of every macro, which is the keep-out that placement
# sees. Taps every 25 um keep each cell well inside the kit's tap distance.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 \
  -halo_width_y 2.0

write_db $::env(OUTPUT_DB)
