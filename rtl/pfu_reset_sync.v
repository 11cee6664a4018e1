// ==========================================================================
// pfu_reset_sync.v  Reset synchroniser, asynchronous assert
// ==========================================================================

module pfu_reset_sync (
  input  clk,
  input  rst_n,
  output rst
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign rst = stage2;

endmodule
