# ==========================================================================
# pdn.tcl  Power grid from M1 rails to the M9 mesh
# ==========================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# Strap pitches are outline parameters, set from each outline's drop
# analysis. The defaults are the first outline's.
set strap_pitch [expr {[info exists ::env(STRAP_PITCH)] ? $::env(STRAP_PITCH) : 5.4}]
set mesh_pitch  [expr {[info exists ::env(MESH_PITCH)]  ? $::env(MESH_PITCH)  : 20.0}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.56  -pitch [expr {2 * $strap_pitch}] -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.0   -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.0   -pitch $mesh_pitch -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays between M6 and M7 and between M8 and M9 break
# the kit's cut spacing, so their cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The SRAM supplies are M4 bars across each macro. The core's M5 straps run
# over the macros and drop vias onto every bar.
#
# A queue macro is 8.36 um wide, so the core's M5 pitch puts one or two
# straps of each supply over it, as its place falls against the grid. Where
# an outline sets QUEUE_STRAP_PITCH, the queue macros get M5 straps of
# their own at that pitch, joined to the core's M6 straps (plan, section on
# the compact power grid).
set queue_pitch [expr {[info exists ::env(QUEUE_STRAP_PITCH)] ? $::env(QUEUE_STRAP_PITCH) : 0}]
set sram_cells {fakeram_256x64 fakeregfile_64x64}
if {$queue_pitch > 0} {
  set sram_cells {fakeram_256x64}
  define_pdn_grid -name queue_macros -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64} -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid queue_macros -layer M5 -width 0.12 -spacing 0.072 -pitch $queue_pitch \
    -offset [expr {$queue_pitch / 2.0}]
  add_pdn_connect -grid queue_macros -layers {M4 M5}
  add_pdn_connect -grid queue_macros -layers {M5 M6}
}
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells $sram_cells -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# --------------------------------------------------------------------------
# Supply checks
# --------------------------------------------------------------------------

check_supply_pins
check_power_grid -net VDD -error_file $::env(STAGE_DIR)/pdn_vdd_errors.rpt
check_power_grid -net VSS -error_file $::env(STAGE_DIR)/pdn_vss_errors.rpt

write_db $::env(OUTPUT_DB)
