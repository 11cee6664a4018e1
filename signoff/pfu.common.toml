# ==========================================================================
# pfu.common.toml  Sign-off settings shared by revisions A0 and A1
# ==========================================================================

# --------------------------------------------------------------------------
# Port budgets beyond the specification's
# --------------------------------------------------------------------------

# The functional budgets hold in shift mode too, where the SDC keeps them.
[[timing.port]]
name      = "smp*"
modes     = ["shift"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "hub_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]

# Scan ports get half a period of their chain's clock
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.000]
output_ns = [0.0, 5.000]

# Drivers and loads outside the block
[[timing.port]]
name   = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The kit's models OR a write into the old word and, for the register file,
# have other ports than its LEF, so both take the project's own models.
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "smp0_record[50]", "smp0_record[51]", "smp0_record[52]", "smp0_record[53]",
  "smp0_record[54]", "smp0_record[55]", "smp0_record[56]", "smp0_record[57]",
  "smp0_record[58]", "smp0_record[59]", "smp0_record[60]", "smp0_record[61]",
  "smp0_record[62]", "smp0_record[63]", "smp1_record[50]", "smp1_record[51]",
  "smp1_record[52]", "smp1_record[53]", "smp1_record[54]", "smp1_record[55]",
  "smp1_record[56]", "smp1_record[57]", "smp1_record[58]", "smp1_record[59]",
  "smp1_record[60]", "smp1_record[61]", "smp1_record[62]", "smp1_record[63]",
  "smp2_record[50]", "smp2_record[51]", "smp2_record[52]", "smp2_record[53]",
  "smp2_record[54]", "smp2_record[55]", "smp2_record[56]", "smp2_record[57]",
  "smp2_record[58]", "smp2_record[59]", "smp2_record[60]", "smp2_record[61]",
  "smp2_record[62]", "smp2_record[63]", "smp3_record[50]", "smp3_record[51]",
  "smp3_record[52]", "smp3_record[53]", "smp3_record[54]", "smp3_record[55]",
  "smp3_record[56]", "smp3_record[57]", "smp3_record[58]", "smp3_record[59]",
  "smp3_record[60]", "smp3_record[61]", "smp3_record[62]", "smp3_record[63]"
]
reason = "record bits 63 to 50 are reserved and ignored by the specification"

[[allow]]
what   = "unread_input"
names  = [
  "hub_rx_data[2]", "hub_rx_data[3]", "hub_rx_data[4]", "hub_rx_data[5]",
  "hub_rx_data[6]", "hub_rx_data[7]", "hub_rx_data[24]", "hub_rx_data[25]",
  "hub_rx_data[26]", "hub_rx_data[27]", "hub_rx_data[28]", "hub_rx_data[29]",
  "hub_rx_data[30]", "hub_rx_data[31]", "hub_rx_data[32]", "hub_rx_data[33]",
  "hub_rx_data[34]", "hub_rx_data[35]", "hub_rx_data[36]", "hub_rx_data[37]",
  "hub_rx_data[38]", "hub_rx_data[39]", "hub_rx_data[40]", "hub_rx_data[41]",
  "hub_rx_data[42]", "hub_rx_data[43]", "hub_rx_data[44]", "hub_rx_data[45]",
  "hub_rx_data[46]", "hub_rx_data[47]", "hub_rx_data[48]", "hub_rx_data[49]",
  "hub_rx_data[50]", "hub_rx_data[51]", "hub_rx_data[52]", "hub_rx_data[53]",
  "hub_rx_data[54]", "hub_rx_data[55]", "hub_rx_data[56]", "hub_rx_data[57]",
  "hub_rx_data[58]", "hub_rx_data[59]", "hub_rx_data[60]", "hub_rx_data[61]",
  "hub_rx_data[62]", "hub_rx_data[63]"
]
reason = "inbound packet bits 7 to 2 and 63 to 24 are ignored by the specification"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

# The port handshake flops and each domain's reset request are cleared or set
# by the pin itself, so that no port takes a transfer once its pin falls and
# the peer sees even a one-cycle pulse. Each is released synchronously, by
# logic of its own clock that waits for the synchronised pin.
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["smp0_ready_reg", "reset_ctrl.hub_view_sync.d_reg"]
modes  = ["func"]
reason = "ready flop and core reset request, set or cleared by the pin, released by clk_core logic"

[[crossing]]
scheme = "other"
from   = ["rst_hub_n"]
to     = ["config_unit.hub_rx_credit_reg", "ring_writer.hub_tx_valid_reg", "reset_ctrl.core_view_sync.d_reg"]
modes  = ["func"]
reason = "credit and valid flops and hub reset request, set or cleared by the pin, released by clk_hub logic"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_hub_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = [
  "ring_writer.write_gray[*]_reg", "ring_writer.read_gray[*]_reg",
  "ring_writer.pass_gray[*]_reg", "ring_writer.pass_count[6]_reg"
]
reason = "Gray-coded queue pointers and pass counter; the top bit of the pass counter is its Gray bit"

[[crossing]]
scheme = "synchroniser"
from   = ["config_unit.request_sync.d_reg", "config_unit.acknowledge_sync.d_reg"]
reason = "configuration request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from   = [
  "reset_ctrl.core_view_sync.d_reg", "reset_ctrl.hub_view_sync.d_reg",
  "reset_ctrl.core_acknowledge_sync.d_reg", "reset_ctrl.hub_acknowledge_sync.d_reg"
]
reason = "reset requests and acknowledges of the two domains"

[[crossing]]
scheme = "qualified"
from   = ["config_unit.opcode[*]_reg", "config_unit.write_data[*]_reg", "config_unit.size_value[*]_reg",
          "config_unit.response_address[*]_reg"]
to     = ["config_unit.cfg_write_reg", "config_unit.cfg_write_data[*]_reg", "config_unit.cfg_address[*]_reg"]
reason = "request fields held in the hub domain while the request toggle crosses"

[[crossing]]
scheme = "qualified"
from   = ["config_unit.core_data_held[*]_reg", "config_unit.core_status_held[*]_reg"]
to     = ["config_unit.response_data[*]_reg"]
reason = "read data and status held in the core domain while the acknowledge toggle crosses"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"
