// ==========================================================================
// pfu_sorter.v  Hand-off buffer, ranker and pass drain
// ==========================================================================

module pfu_sorter #(
  parameter RANKER_DEPTH = 24
) (
  input          clk_core,
  input          core_rst,
  input          scan_en,
  input  [3:0]   handoff0_valid,
  input  [7:0]   handoff0_set,
  input  [247:0] handoff0_entry,
  input  [3:0]   handoff1_valid,
  input  [7:0]   handoff1_set,
  input  [247:0] handoff1_entry,
  output [3:0]   buffer_count,
  output [5:0]   ranker_count,
  input          pass_close,
  output         drain_busy,
  output         desc_valid,
  output [94:0]  desc_data,
  output         desc_last,
  input          desc_ready
);

  // --------------------------------------------------------------------------
  // Hand-off buffer
  // --------------------------------------------------------------------------
  wire        buffer_valid;
  wire [72:0] buffer_entry;

  pfu_handoff handoff (
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .handoff0_valid (handoff0_valid),
    .handoff0_set   (handoff0_set),
    .handoff0_entry (handoff0_entry),
    .handoff1_valid (handoff1_valid),
    .handoff1_set   (handoff1_set),
    .handoff1_entry (handoff1_entry),
    .buffer_count   (buffer_count),
    .head_valid     (buffer_valid),
    .head_entry     (buffer_entry)
  );

  // --------------------------------------------------------------------------
  // Ranker
  // --------------------------------------------------------------------------
  wire        push;
  wire        inserting;
  wire        head_valid;
  wire        head_last;
  wire [72:0] head_entry;

  pfu_ranker #(.RANKER_DEPTH(RANKER_DEPTH)) ranker (
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .load_valid   (buffer_valid),
    .load_entry   (buffer_entry),
    .pop          (push),
    .ranker_count (ranker_count),
    .inserting    (inserting),
    .head_valid   (head_valid),
    .head_last    (head_last),
    .head_entry   (head_entry)
  );

  // --------------------------------------------------------------------------
  // Pass drain
  // --------------------------------------------------------------------------
  reg         draining;
  reg  [5:0]  rank;
  wire [15:0] pass_number;

  // Popping starts once every handed-over entry has reached the array.
  wire settled  = draining & ~buffer_valid & ~inserting;
  wire finished = settled & (~head_valid | (push & head_last));

  assign desc_valid = settled & head_valid;
  assign desc_last  = desc_valid & head_last;
  assign push       = desc_valid & desc_ready;

  always @(posedge clk_core) begin
    if (core_rst) begin
      draining <= 1'b0;
    end else if (draining) begin
      draining <= ~finished;
    end else begin
      draining <= pass_close;
    end
  end

  always @(posedge clk_core) begin
    if (core_rst) begin
      rank <= 6'd0;
    end else if (push) begin
      rank <= desc_last ? 6'd0 : rank + 6'd1;
    end
  end

  pfu_gated_register #(.WIDTH(16)) pass_storage (
    .clk         (clk_core),
    .enable      ((push & desc_last) | core_rst),
    .test_enable (scan_en),
    .d           (core_rst ? 16'd0 : pass_number + 16'd1),
    .q           (pass_number)
  );

  assign drain_busy = draining;
  assign desc_data  = {rank, pass_number, head_entry};

endmodule
