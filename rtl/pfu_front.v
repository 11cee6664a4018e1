// ==========================================================================
// pfu_front.v  Sampler ingress, tile hash and half queues
// ==========================================================================

module pfu_front (
  input         clk_core,
  input         core_rst,
  input         rst_core_n,
  input         scan_en,
  input         smp0_valid,
  input         smp1_valid,
  input         smp2_valid,
  input         smp3_valid,
  output        smp0_ready,
  output        smp1_ready,
  output        smp2_ready,
  output        smp3_ready,
  input  [63:0] smp0_record,
  input  [63:0] smp1_record,
  input  [63:0] smp2_record,
  input  [63:0] smp3_record,
  input         accept_enable,
  input  [49:0] hash_mult,
  output        head0_valid,
  output [49:0] head0_tile,
  output [2:0]  head0_multiplicity,
  output [7:0]  head0_set,
  input         head0_pop,
  output        head1_valid,
  output [49:0] head1_tile,
  output [2:0]  head1_multiplicity,
  output [7:0]  head1_set,
  input         head1_pop,
  output        front_empty
);

  wire         ready;
  wire         advance;
  wire         port_empty;
  wire [3:0]   merged_valid;
  wire [11:0]  merged_multiplicity;
  wire [199:0] port_tile;
  wire [3:0]   stage1_valid;
  wire [3:0]   stage2_valid;
  wire [3:0]   stage2_half;
  wire [199:0] stage2_tile;
  wire [11:0]  stage2_multiplicity;
  wire [31:0]  stage2_set;
  wire [3:0]   queue0_count;
  wire [3:0]   queue1_count;
  wire [3:0]   consume0;
  wire [3:0]   consume1;

  // ------------------------------------------------------------------------
  // Ingress
  // ------------------------------------------------------------------------

  // Record bits 63 to 50 are reserved and never stored.
  pfu_ingress ingress (
    .clk_core            (clk_core),
    .core_rst            (core_rst),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .accept_enable       (accept_enable),
    .sample_valid        ({smp3_valid, smp2_valid, smp1_valid, smp0_valid}),
    .sample_tile         ({smp3_record[49:0], smp2_record[49:0], smp1_record[49:0], smp0_record[49:0]}),
    .queue0_count        (queue0_count),
    .queue1_count        (queue1_count),
    .stage1_valid        (stage1_valid),
    .stage2_valid        (stage2_valid),
    .stage2_half         (stage2_half),
    .ready               (ready),
    .advance             (advance),
    .port_empty          (port_empty),
    .merged_valid        (merged_valid),
    .merged_multiplicity (merged_multiplicity),
    .port_tile           (port_tile)
  );

  assign smp0_ready = ready;
  assign smp1_ready = ready;
  assign smp2_ready = ready;
  assign smp3_ready = ready;

  // ------------------------------------------------------------------------
  // Hash units
  // ------------------------------------------------------------------------

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : hash_unit
      pfu_hash hash (
        .clk_core            (clk_core),
        .core_rst            (core_rst),
        .scan_en             (scan_en),
        .advance             (advance),
        .hash_mult           (hash_mult),
        .input_valid         (merged_valid[port]),
        .input_multiplicity  (merged_multiplicity[3*port +: 3]),
        .input_tile          (port_tile[50*port +: 50]),
        .consume             (consume0[port] | consume1[port]),
        .stage1_valid        (stage1_valid[port]),
        .stage2_valid        (stage2_valid[port]),
        .stage2_multiplicity (stage2_multiplicity[3*port +: 3]),
        .stage2_tile         (stage2_tile[50*port +: 50]),
        .stage2_half         (stage2_half[port]),
        .stage2_set          (stage2_set[8*port +: 8])
      );
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Half queues
  // ------------------------------------------------------------------------

  pfu_half_queue queue0 (
    .clk_core            (clk_core),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .advance             (advance),
    .write_select        (stage2_valid & ~stage2_half),
    .record_tile         (stage2_tile),
    .record_multiplicity (stage2_multiplicity),
    .record_set          (stage2_set),
    .pop                 (head0_pop),
    .head_valid          (head0_valid),
    .head_tile           (head0_tile),
    .head_multiplicity   (head0_multiplicity),
    .head_set            (head0_set),
    .count               (queue0_count),
    .consume             (consume0)
  );

  pfu_half_queue queue1 (
    .clk_core            (clk_core),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .advance             (advance),
    .write_select        (stage2_valid & stage2_half),
    .record_tile         (stage2_tile),
    .record_multiplicity (stage2_multiplicity),
    .record_set          (stage2_set),
    .pop                 (head1_pop),
    .head_valid          (head1_valid),
    .head_tile           (head1_tile),
    .head_multiplicity   (head1_multiplicity),
    .head_set            (head1_set),
    .count               (queue1_count),
    .consume             (consume1)
  );

  // ------------------------------------------------------------------------
  // Empty flag
  // ------------------------------------------------------------------------

  // While ready is high a record can still arrive at this edge, so the
  // front never reports empty then.
  assign front_empty = ~ready & port_empty & ~|stage1_valid & ~|stage2_valid & (queue0_count == 4'd0) & (queue1_count == 4'd0);

endmodule
