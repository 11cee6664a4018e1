// ==========================================================================
// pfu_compressor_4to2.v  Row of 4:2 compressors, truncated to width
// ==========================================================================

module pfu_compressor_4to2 #(
  parameter WIDTH = 50
) (
  input  [WIDTH-1:0] in0,
  input  [WIDTH-1:0] in1,
  input  [WIDTH-1:0] in2,
  input  [WIDTH-1:0] in3,
  output [WIDTH-1:0] sum,
  output [WIDTH-1:0] carry
);

  // Each bit is two full adders. The first adder's carry goes sideways to
  // the next bit's second adder and never ripples further. Carries out of
  // the top bit are not formed, because only the sum modulo 2^WIDTH is kept.
  wire [WIDTH-1:0] partial;
  wire [WIDTH-1:0] lateral;

  assign lateral[0] = 1'b0;
  assign carry[0]   = 1'b0;

  genvar j;
  generate
    for (j = 0; j < WIDTH; j = j + 1) begin : bit_slice
      assign partial[j] = in0[j] ^ in1[j] ^ in2[j];
      assign sum[j]     = partial[j] ^ in3[j] ^ lateral[j];

      if (j < WIDTH - 1) begin : carries
        assign lateral[j+1] = (in0[j] & in1[j]) | (in0[j] & in2[j]) | (in1[j] & in2[j]);
        assign carry[j+1]   = (partial[j] & in3[j]) | (partial[j] & lateral[j]) | (in3[j] & lateral[j]);
      end
    end
  endgenerate

endmodule
