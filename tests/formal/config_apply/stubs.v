// ==========================================================================
// stubs.v  Hash, table macro and clock gate models
// ==========================================================================

// Valid pipeline of the hash unit as in the RTL. Half, set and data are
// free, and the half is held while the record sits in H2.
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
  output     [2:0]  stage2_multiplicity,
  output     [49:0] stage2_tile,
  output reg        stage2_half,
  output     [7:0]  stage2_set
);
  wire any_half = $anyseq;

  assign stage2_multiplicity = $anyseq;
  assign stage2_tile         = $anyseq;
  assign stage2_set          = $anyseq;

  always @(posedge clk_core) begin
    if (core_rst)
      stage1_valid <= 1'b0;
    else if (advance)
      stage1_valid <= input_valid;
  end

  always @(posedge clk_core) begin
    if ((advance & stage1_valid) | core_rst)
      stage2_half <= any_half;
  end

  always @(posedge clk_core) begin
    if (core_rst)
      stage2_valid <= 1'b0;
    else if (advance)
      stage2_valid <= stage1_valid;
    else if (consume)
      stage2_valid <= 1'b0;
  end
endmodule

// Read data is free
module pfu_table_ram (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);
  assign read_data = $anyseq;
endmodule

// Gated registers load every cycle here. Those that time the lanes are
// read only in the cycle after their enable, when they hold what the gated
// clock would give. The rest carry record data, which no control reads.
module pfu_clock_gate (input clk, input enable, input test_enable, output gated_clk);
  assign gated_clk = clk;
endmodule
