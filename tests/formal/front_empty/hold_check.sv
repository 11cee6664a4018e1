// ==========================================================================
// hold_check.sv  Harness of the front_empty proof
// ==========================================================================

// The table and the ingress ready flop are kept, every other input is free.
module hold_check (
  input          clk_core,
  input          core_rst,
  input          rst_core_n,
  input  [3:0]   sample_valid,
  input  [199:0] sample_tile,
  input  [3:0]   queue0_count,
  input  [3:0]   queue1_count,
  input  [3:0]   stage1_valid,
  input  [3:0]   stage2_valid,
  input  [3:0]   stage2_half,
  input          front_empty,
  input          head0_valid,
  input  [49:0]  head0_tile,
  input  [2:0]   head0_multiplicity,
  input  [7:0]   head0_set,
  input          head1_valid,
  input  [49:0]  head1_tile,
  input  [2:0]   head1_multiplicity,
  input  [7:0]   head1_set,
  input  [3:0]   buffer_count,
  input  [5:0]   ranker_count,
  input          drain_busy,
  input          cfg_valid,
  input          cfg_write,
  input  [7:0]   cfg_address,
  input  [63:0]  cfg_write_data
);
  wire         accept_enable;
  wire [49:0]  hash_mult;
  wire         ready;
  wire         advance;
  wire         port_empty;
  wire [3:0]   merged_valid;
  wire [11:0]  merged_multiplicity;
  wire [199:0] port_tile;
  wire         head0_pop, head1_pop, pass_close, cfg_done;
  wire [1:0]   cfg_status;
  wire [63:0]  cfg_read_data;
  wire [3:0]   handoff0_valid, handoff1_valid;
  wire [7:0]   handoff0_set, handoff1_set;
  wire [247:0] handoff0_entry, handoff1_entry;

  // Reset in the first cycle
  reg started = 1'b0;

  always @(posedge clk_core) started <= 1'b1;

  always @(*) begin
    if (!started) assume (core_rst);
  end

  pfu_ingress ingress (
    .clk_core (clk_core), .core_rst (core_rst), .rst_core_n (rst_core_n), .scan_en (1'b0),
    .accept_enable (accept_enable), .sample_valid (sample_valid), .sample_tile (sample_tile),
    .queue0_count (queue0_count), .queue1_count (queue1_count), .stage1_valid (stage1_valid),
    .stage2_valid (stage2_valid), .stage2_half (stage2_half), .ready (ready), .advance (advance),
    .port_empty (port_empty), .merged_valid (merged_valid), .merged_multiplicity (merged_multiplicity),
    .port_tile (port_tile)
  );

  pfu_table table_unit (
    .clk_core (clk_core), .core_rst (core_rst), .scan_en (1'b0),
    .accept_enable (accept_enable), .hash_mult (hash_mult), .front_empty (front_empty),
    .head0_valid (head0_valid), .head0_tile (head0_tile), .head0_multiplicity (head0_multiplicity),
    .head0_set (head0_set), .head0_pop (head0_pop),
    .head1_valid (head1_valid), .head1_tile (head1_tile), .head1_multiplicity (head1_multiplicity),
    .head1_set (head1_set), .head1_pop (head1_pop),
    .handoff0_valid (handoff0_valid), .handoff0_set (handoff0_set), .handoff0_entry (handoff0_entry),
    .handoff1_valid (handoff1_valid), .handoff1_set (handoff1_set), .handoff1_entry (handoff1_entry),
    .buffer_count (buffer_count), .ranker_count (ranker_count), .pass_close (pass_close),
    .drain_busy (drain_busy), .cfg_valid (cfg_valid), .cfg_write (cfg_write), .cfg_address (cfg_address),
    .cfg_write_data (cfg_write_data), .cfg_done (cfg_done), .cfg_status (cfg_status),
    .cfg_read_data (cfg_read_data), .formal_ready (ready)
  );
endmodule
