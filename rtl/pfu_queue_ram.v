// ==========================================================================
// pfu_queue_ram.v  Descriptor queue half, one 64x64 register file
// ==========================================================================

module pfu_queue_ram (
  input         write_clk,
  input         write,
  input  [5:0]  write_address,
  input  [63:0] write_data,
  input         read_clk,
  input         read,
  input  [5:0]  read_address,
  output [63:0] read_data
);

  fakeregfile_64x64 macro (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
