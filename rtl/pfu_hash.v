// ==========================================================================
// pfu_hash.v  Two-stage multiplicative hash of one port's tile
// ==========================================================================

module pfu_hash (
  input             clk_core,
  input             core_rst,
  input             scan_en,
  input             advance,
  input      [49:0] hash_mult,
  input             input_valid,
  input      [2:0]  input_multiplicity,
  input      [49:0] input_tile,
  input             consume,
  output reg        stage1_valid,
  output reg        stage2_valid,
  output reg [2:0]  stage2_multiplicity,
  output reg [49:0] stage2_tile,
  output reg        stage2_half,
  output reg [7:0]  stage2_set
);

  // ------------------------------------------------------------------------
  // Booth partial products
  // ------------------------------------------------------------------------

  wire [24:0] digit_one;
  wire [24:0] digit_two;
  wire [24:0] digit_negative;

  pfu_booth_encoder booth (
    .multiplier (hash_mult),
    .select_one (digit_one),
    .select_two (digit_two),
    .negative   (digit_negative)
  );

  // The digits are registered, which takes the encoder and its fanout off
  // the H1 path. They lag HASH_MULT by one cycle, and the ports are never
  // ready that soon after a change, since the invalidate or reset sweep of
  // 256 cycles comes between.
  reg [24:0] select_one;
  reg [24:0] select_two;
  reg [24:0] negative;

  always @(posedge clk_core) begin
    select_one <= digit_one;
    select_two <= digit_two;
    negative   <= digit_negative;
  end

  // Row k holds digit k times the tile from bit 2k up. A negative row is
  // inverted here and its +1 sits at bit 2k of row k+1, which is free there.
  // Row 24 keeps only bits 48 and 49, so its negation is done exactly in two
  // bits instead and needs no correction bit.
  wire [1249:0] rows;

  genvar k;
  genvar b;
  generate
    for (k = 0; k < 24; k = k + 1) begin : row
      for (b = 0; b < 50; b = b + 1) begin : position
        if (b == 2 * k) begin : lowest
          assign rows[50*k+b] = (select_one[k] & input_tile[0]) ^ negative[k];
        end else if (b > 2 * k) begin : product
          assign rows[50*k+b] = ((select_one[k] & input_tile[b-2*k]) | (select_two[k] & input_tile[b-2*k-1])) ^ negative[k];
        end else if (k > 0 && b == 2 * k - 2) begin : correction
          assign rows[50*k+b] = negative[k-1];
        end else begin : empty
          assign rows[50*k+b] = 1'b0;
        end
      end
    end
  endgenerate

  wire last_low;
  wire last_high;

  assign last_low            = select_one[24] & input_tile[0];
  assign last_high           = (select_one[24] & input_tile[1]) | (select_two[24] & input_tile[0]);
  assign rows[1249:1248]     = {last_high ^ (negative[24] & last_low), last_low};
  assign rows[1247:1200]     = {1'b0, negative[23], 46'd0};

  // ------------------------------------------------------------------------
  // Compressor levels 1 to 3, 25 rows to 13 to 7 to 4
  // ------------------------------------------------------------------------

  // Rows are taken four at a time into 4:2 compressors ("A Kind of
  // Multiplier Design Based on Dadda Tree", section 2.2). Bits at or above
  // 2^50 are never formed.
  wire [649:0] level1;
  wire [349:0] level2;

  genvar g;
  generate
    for (g = 0; g < 6; g = g + 1) begin : level1_group
      pfu_compressor_4to2 #(.WIDTH(50)) compressor (
        .in0   (rows[200*g      +: 50]),
        .in1   (rows[200*g + 50 +: 50]),
        .in2   (rows[200*g + 100 +: 50]),
        .in3   (rows[200*g + 150 +: 50]),
        .sum   (level1[100*g      +: 50]),
        .carry (level1[100*g + 50 +: 50])
      );
    end

    for (g = 0; g < 3; g = g + 1) begin : level2_group
      pfu_compressor_4to2 #(.WIDTH(50)) compressor (
        .in0   (level1[200*g      +: 50]),
        .in1   (level1[200*g + 50 +: 50]),
        .in2   (level1[200*g + 100 +: 50]),
        .in3   (level1[200*g + 150 +: 50]),
        .sum   (level2[100*g      +: 50]),
        .carry (level2[100*g + 50 +: 50])
      );
    end
  endgenerate

  assign level1[649:600] = rows[1249:1200];
  assign level2[349:300] = level1[649:600];

  wire [199:0] level3;

  pfu_compressor_4to2 #(.WIDTH(50)) level3_upper (
    .in0   (level2[49:0]),
    .in1   (level2[99:50]),
    .in2   (level2[149:100]),
    .in3   (level2[199:150]),
    .sum   (level3[49:0]),
    .carry (level3[99:50])
  );

  pfu_compressor_4to2 #(.WIDTH(50)) level3_lower (
    .in0   (level2[249:200]),
    .in1   (level2[299:250]),
    .in2   (level2[349:300]),
    .in3   (50'd0),
    .sum   (level3[149:100]),
    .carry (level3[199:150])
  );

  // ------------------------------------------------------------------------
  // H1 register
  // ------------------------------------------------------------------------

  wire stage1_clock;

  pfu_clock_gate stage1_gate (
    .clk         (clk_core),
    .enable      ((advance & input_valid) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  reg [199:0] stage1_rows;
  reg [49:0]  stage1_tile;
  reg [2:0]   stage1_multiplicity;

  always @(posedge stage1_clock) begin
    stage1_rows         <= level3;
    stage1_tile         <= input_tile;
    stage1_multiplicity <= input_multiplicity;
  end

  always @(posedge clk_core) begin
    if (core_rst)
      stage1_valid <= 1'b0;
    else if (advance)
      stage1_valid <= input_valid;
  end

  // ------------------------------------------------------------------------
  // Compressor level 4, 4 rows to 2
  // ------------------------------------------------------------------------

  wire [49:0] level4_sum;
  wire [49:0] level4_carry;

  pfu_compressor_4to2 #(.WIDTH(50)) level4 (
    .in0   (stage1_rows[49:0]),
    .in1   (stage1_rows[99:50]),
    .in2   (stage1_rows[149:100]),
    .in3   (stage1_rows[199:150]),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  // ------------------------------------------------------------------------
  // Carry tree
  // ------------------------------------------------------------------------

  // Kogge-Stone keeps the carry tree at six levels, which is what fits
  // behind a compressor level in one cycle. Only product bits 49 to 41
  // are used, so synthesis keeps just their cone of the tree.
  wire [49:0] product;

  pfu_prefix_adder #(.WIDTH(50)) adder (
    .a   (level4_sum),
    .b   (level4_carry),
    .sum (product)
  );

  // ------------------------------------------------------------------------
  // H2 register
  // ------------------------------------------------------------------------

  wire stage2_clock;

  pfu_clock_gate stage2_gate (
    .clk         (clk_core),
    .enable      ((advance & stage1_valid) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always @(posedge stage2_clock) begin
    stage2_tile         <= stage1_tile;
    stage2_multiplicity <= stage1_multiplicity;
    stage2_half         <= product[49];
    stage2_set          <= product[48:41];
  end

  // A record taken by its lane straight from this register while the pipe
  // stands still is cleared here, because it will never reach a queue.
  always @(posedge clk_core) begin
    if (core_rst)
      stage2_valid <= 1'b0;
    else if (advance)
      stage2_valid <= stage1_valid;
    else if (consume)
      stage2_valid <= 1'b0;
  end

endmodule
