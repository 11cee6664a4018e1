// ==========================================================================
// pfu_table_ram.v  Fault table way, one 256x64 macro
// ==========================================================================

module pfu_table_ram (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
