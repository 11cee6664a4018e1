// ==========================================================================
// pfu_table.v  Fault table, lanes, walker and core registers
// ==========================================================================

module pfu_table #(
  parameter RANKER_DEPTH = 24
) (
  input          clk_core,
  input          core_rst,
  input          scan_en,

  output         accept_enable,
  output [49:0]  hash_mult,
  input          front_empty,

  input          head0_valid,
  input  [49:0]  head0_tile,
  input  [2:0]   head0_multiplicity,
  input  [7:0]   head0_set,
  output         head0_pop,

  input          head1_valid,
  input  [49:0]  head1_tile,
  input  [2:0]   head1_multiplicity,
  input  [7:0]   head1_set,
  output         head1_pop,

  output [3:0]   handoff0_valid,
  output [7:0]   handoff0_set,
  output [247:0] handoff0_entry,
  output [3:0]   handoff1_valid,
  output [7:0]   handoff1_set,
  output [247:0] handoff1_entry,

  input  [3:0]   buffer_count,
  input  [5:0]   ranker_count,
  output         pass_close,
  input          drain_busy,

  input          cfg_valid,
  input          cfg_write,
  input  [7:0]   cfg_address,
  input  [63:0]  cfg_write_data,
  output         cfg_done,
  output [1:0]   cfg_status,
  output [63:0]  cfg_read_data
);

  // ------------------------------------------------------------------------
  // Interconnect
  // ------------------------------------------------------------------------

  wire [1:0]  visit_request;
  wire [15:0] visit_set;
  wire [5:0]  visit_claim;
  wire [1:0]  visit_issue;
  wire [1:0]  lane_busy;
  wire [2:0]  claim_release0;
  wire [2:0]  claim_release1;
  wire [1:0]  count_saturated;
  wire        sweep_write;
  wire [7:0]  sweep_set;
  wire        sweeping;
  wire        paused;
  wire        enable;
  wire        config_request;
  wire        config_apply;
  wire        config_finish;

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------

  pfu_lane #(
    .HALF (0)
  ) lane0 (
    .clk               (clk_core),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .head_valid        (head0_valid),
    .head_tile         (head0_tile),
    .head_multiplicity (head0_multiplicity),
    .head_set          (head0_set),
    .head_pop          (head0_pop),
    .visit_request     (visit_request),
    .visit_set         (visit_set),
    .visit_claim       (visit_claim),
    .visit_issue       (visit_issue[0]),
    .sweep_write       (sweep_write),
    .sweep_set         (sweep_set),
    .busy              (lane_busy[0]),
    .claim_release     (claim_release0),
    .count_saturated   (count_saturated[0]),
    .handoff_valid     (handoff0_valid),
    .handoff_set       (handoff0_set),
    .handoff_entry     (handoff0_entry)
  );

  pfu_lane #(
    .HALF (1)
  ) lane1 (
    .clk               (clk_core),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .head_valid        (head1_valid),
    .head_tile         (head1_tile),
    .head_multiplicity (head1_multiplicity),
    .head_set          (head1_set),
    .head_pop          (head1_pop),
    .visit_request     (visit_request),
    .visit_set         (visit_set),
    .visit_claim       (visit_claim),
    .visit_issue       (visit_issue[1]),
    .sweep_write       (sweep_write),
    .sweep_set         (sweep_set),
    .busy              (lane_busy[1]),
    .claim_release     (claim_release1),
    .count_saturated   (count_saturated[1]),
    .handoff_valid     (handoff1_valid),
    .handoff_set       (handoff1_set),
    .handoff_entry     (handoff1_entry)
  );

  // ------------------------------------------------------------------------
  // Walker
  // ------------------------------------------------------------------------

  pfu_walker #(
    .RANKER_DEPTH (RANKER_DEPTH)
  ) walker (
    .clk            (clk_core),
    .core_rst       (core_rst),
    .front_empty    (front_empty),
    .head0_valid    (head0_valid),
    .head1_valid    (head1_valid),
    .lane_busy      (lane_busy),
    .visit_issue    (visit_issue),
    .claim_release0 (claim_release0),
    .claim_release1 (claim_release1),
    .handoff0_valid (handoff0_valid),
    .handoff1_valid (handoff1_valid),
    .visit_request  (visit_request),
    .visit_set      (visit_set),
    .visit_claim    (visit_claim),
    .sweep_write    (sweep_write),
    .sweep_set      (sweep_set),
    .sweeping       (sweeping),
    .paused         (paused),
    .buffer_count   (buffer_count),
    .ranker_count   (ranker_count),
    .pass_close     (pass_close),
    .drain_busy     (drain_busy),
    .config_request (config_request),
    .config_apply   (config_apply),
    .config_finish  (config_finish)
  );

  // ------------------------------------------------------------------------
  // Core registers
  // ------------------------------------------------------------------------

  pfu_core_regs registers (
    .clk             (clk_core),
    .core_rst        (core_rst),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_write_data  (cfg_write_data),
    .cfg_done        (cfg_done),
    .cfg_status      (cfg_status),
    .cfg_read_data   (cfg_read_data),
    .count_saturated (count_saturated),
    .enable          (enable),
    .hash_mult       (hash_mult),
    .config_request  (config_request),
    .config_apply    (config_apply),
    .config_finish   (config_finish)
  );

  // ------------------------------------------------------------------------
  // Port acceptance
  // ------------------------------------------------------------------------

  reg accept_q;

  always @(posedge clk_core) begin
    if (core_rst) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= enable & ~sweeping & ~paused & ~config_request;
    end
  end

  assign accept_enable = accept_q;

endmodule
