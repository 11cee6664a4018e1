// ==========================================================================
// pfu_gated_register.v  Register bank behind its own clock gate
// ==========================================================================

module pfu_gated_register #(
  parameter WIDTH = 73
) (
  input                  clk,
  input                  enable,
  input                  test_enable,
  input      [WIDTH-1:0] d,
  output reg [WIDTH-1:0] q
);

  wire gated_clk;

  pfu_clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    q <= d;
  end

endmodule
