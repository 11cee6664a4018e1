// ==========================================================================
// pfu_booth_encoder.v  Radix-4 Booth digits of the hash multiplier
// ==========================================================================

module pfu_booth_encoder (
  input  [49:0] multiplier,
  output [24:0] select_one,
  output [24:0] select_two,
  output [24:0] negative
);

  // Digit k looks at multiplier bits 2k+1, 2k and 2k-1 ("A Kind of
  // Multiplier Design Based on Dadda Tree", section 2.1). The unsigned top
  // digit has weight 2^50 and falls out of the product modulo 2^50.
  wire [50:0] extended;

  assign extended = {multiplier, 1'b0};

  genvar k;
  generate
    for (k = 0; k < 25; k = k + 1) begin : digit
      wire high;
      wire middle;
      wire low;

      assign high          = extended[2*k+2];
      assign middle        = extended[2*k+1];
      assign low           = extended[2*k];
      assign select_one[k] = middle ^ low;
      assign select_two[k] = (high & ~middle & ~low) | (~high & middle & low);

      // Digit 111 is a plain zero, so it is not negated.
      assign negative[k]   = high & ~(middle & low);
    end
  endgenerate

endmodule
