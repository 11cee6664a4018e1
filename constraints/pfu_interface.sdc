# ==========================================================================
# pfu_interface.sdc  Clock margins, ports and crossings of both modes
# ==========================================================================

# --------------------------------------------------------------------------
# Clock margins
# --------------------------------------------------------------------------

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_hub]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_hub}]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views exist at the typical corner only, so their arcs carry a
# wider derate in place of a slow and a fast view.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# --------------------------------------------------------------------------
# Port groups
# --------------------------------------------------------------------------

set sampler_inputs  [get_ports {smp*_valid smp*_record[*]}]
set sampler_outputs [get_ports smp*_ready]
set hub_inputs      [get_ports {hub_tx_credit hub_rx_valid hub_rx_data[*]}]
set hub_outputs     [get_ports {hub_tx_valid hub_tx_kind hub_tx_index[*] hub_tx_data[*] hub_rx_credit}]

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set hub_scan_inputs  [get_ports {scan_in[8]}]
set hub_scan_outputs [get_ports {scan_out[8]}]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

# Each output sees a neighbour's port register and a short wire, about four
# gate inputs (4 fF). Inputs come from a small buffer, clocks from a larger.
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_hub}]

# --------------------------------------------------------------------------
# Sampler ports, clk_core
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set_input_delay  {*}$core_outside -max 640 $sampler_inputs
set_input_delay  {*}$core_outside -min 0   $sampler_inputs
set_output_delay {*}$core_outside -max 600 $sampler_outputs
set_output_delay {*}$core_outside -min 0   $sampler_outputs

# --------------------------------------------------------------------------
# Hub link, clk_hub
# --------------------------------------------------------------------------

set hub_outside [at_mean_arrival clk_hub]
set_input_delay  {*}$hub_outside -max 400 $hub_inputs
set_input_delay  {*}$hub_outside -min 0   $hub_inputs
set_output_delay {*}$hub_outside -max 450 $hub_outputs
set_output_delay {*}$hub_outside -min 0   $hub_outputs

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------

# The tester drives and samples the scan pins with half of each period.
set core_scan_budget [expr {0.5 * [get_property [get_clocks clk_core] period]}]
set hub_scan_budget  [expr {0.5 * [get_property [get_clocks clk_hub] period]}]
set_input_delay  {*}$core_outside -max $core_scan_budget [concat $core_scan_inputs [get_ports scan_en]]
set_input_delay  {*}$core_outside -min 0                 [concat $core_scan_inputs [get_ports scan_en]]
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0                 $core_scan_outputs
set_input_delay  {*}$hub_outside  -max $hub_scan_budget  $hub_scan_inputs
set_input_delay  {*}$hub_outside  -min 0                 $hub_scan_inputs
set_output_delay {*}$hub_outside  -max $hub_scan_budget  $hub_scan_outputs
set_output_delay {*}$hub_outside  -min 0                 $hub_scan_outputs

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_hub  0 [get_ports rst_hub_n]

# Each reset pin asynchronously clears or sets flops of its own domain only:
# its synchroniser, its reset request to the other domain and its port
# handshake flops. The assertion is
# timed against neither clock, only bounded to one hub period so that both
# domains see it within a cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_hub_n}]

# Release is resynchronised in every domain that the pin reaches, so removal
# against the pin is no real check.
set_false_path -hold -from [get_ports {rst_core_n rst_hub_n}]

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------

# Gray queue pointers, the pass marker and the configuration toggles with
# their held data pass through two-flop synchronisers. Bounding the wires to
# one hub period keeps the bits of a Gray word within one capture edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_hub]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_hub]  -to [get_clocks clk_core]

# The two clocks have no phase relation, so hold between them has no meaning.
# The synchronisers' first stage absorbs any overlap.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_hub]
set_false_path -hold -from [get_clocks clk_hub]  -to [get_clocks clk_core]
