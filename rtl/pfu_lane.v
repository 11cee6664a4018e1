// ==========================================================================
// pfu_lane.v  Read-modify-write pipeline of one table half
// ==========================================================================

module pfu_lane #(
  parameter HALF = 0
) (
  input          clk,
  input          core_rst,
  input          scan_en,

  input          head_valid,
  input  [49:0]  head_tile,
  input  [2:0]   head_multiplicity,
  input  [7:0]   head_set,
  output         head_pop,

  // Every lane sees both halves of the walker buses and takes its own
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1:0]   visit_request,
  input  [15:0]  visit_set,
  input  [5:0]   visit_claim,
  /* verilator lint_on UNUSEDSIGNAL */
  output         visit_issue,

  input          sweep_write,
  input  [7:0]   sweep_set,

  output         busy,
  output [2:0]   claim_release,
  output         count_saturated,

  output [3:0]   handoff_valid,
  output [7:0]   handoff_set,
  output [247:0] handoff_entry
);

  // ------------------------------------------------------------------------
  // Pipeline state
  // ------------------------------------------------------------------------

  reg         read_valid;
  reg         read_walker;
  reg  [49:0] read_tile;
  reg  [2:0]  read_multiplicity;
  reg  [7:0]  read_set;
  reg  [2:0]  read_claim;

  reg         update_valid;
  reg         update_walker;
  reg  [49:0] update_tile;
  reg  [2:0]  update_multiplicity;
  reg  [7:0]  update_set;
  reg  [2:0]  update_claim;

  reg  [3:0]  way_valid;
  reg  [3:0]  way_staged;
  reg  [199:0] way_tile;
  reg  [47:0] way_count;
  reg  [3:0]  way_hit;
  reg  [3:0]  way_zero;
  reg  [47:0] way_sum;
  reg  [3:0]  way_sum_full;
  reg  [5:0]  way_order;

  reg         forward_same;
  reg         forward_record;
  reg  [49:0] forward_tile;
  reg  [11:0] forward_count;
  reg         forward_zero;
  reg  [3:0]  forward_match;
  reg  [2:0]  forward_below;
  reg  [3:1]  forward_not_above;
  reg  [11:0] forward_sum;
  reg         forward_sum_full;

  reg  [3:0]  written_mask;
  reg  [3:0]  written_valid;
  reg  [3:0]  written_staged;

  reg  [2:0]  record_run;

  reg  [3:0]  handoff_valid_q;
  reg  [7:0]  handoff_set_q;
  reg  [247:0] handoff_entry_q;
  reg  [2:0]  claim_release_q;
  reg         count_saturated_q;

  wire        update_record = update_valid & ~update_walker;
  wire        update_visit  = update_valid & update_walker;

  // ------------------------------------------------------------------------
  // Issue arbitration
  // ------------------------------------------------------------------------

  wire        walker_request = visit_request[HALF];
  wire [7:0]  walker_set     = visit_set[8*HALF +: 8];
  wire [2:0]  walker_claim   = visit_claim[3*HALF +: 3];

  // A read two edges back writes at this edge, so the slot is closed.
  wire        slot_open    = ~update_valid & ~sweep_write;
  wire        walker_first = walker_request & (record_run[2] | ~head_valid);
  wire        issue_walker = slot_open & walker_first;
  wire        issue_record = slot_open & head_valid & ~walker_first;
  wire        issue        = issue_walker | issue_record;
  wire [7:0]  issue_set    = walker_first ? walker_set : head_set;

  assign head_pop    = issue_record;
  assign visit_issue = issue_walker;
  assign busy        = read_valid | update_valid;

  always @(posedge clk) begin
    if (core_rst) begin
      record_run <= 3'd0;
    end else if (issue_walker) begin
      record_run <= 3'd0;
    end else if (issue_record && !record_run[2]) begin
      record_run <= record_run + 3'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Table macros
  // ------------------------------------------------------------------------

  wire [63:0] read_data  [0:3];
  wire [63:0] write_data [0:3];
  wire [3:0]  write_mask;
  wire        macro_write   = update_valid | sweep_write;
  wire [7:0]  macro_address = update_valid ? update_set : (sweep_write ? sweep_set : issue_set);

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : way
      pfu_table_ram ram (
        .clk        (clk),
        .enable     (issue | sweep_write | write_mask[w]),
        .write      (macro_write),
        .address    (macro_address),
        .write_data (write_data[w]),
        .read_data  (read_data[w])
      );
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Issue edge
  // ------------------------------------------------------------------------

  wire issue_clk;

  pfu_clock_gate issue_gate (
    .clk         (clk),
    .enable      (head_valid | walker_request | core_rst),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always @(posedge issue_clk) begin
    read_walker       <= walker_first;
    read_tile         <= head_tile;
    read_multiplicity <= head_multiplicity;
    read_set          <= issue_set;
    read_claim        <= walker_claim;
  end

  // ------------------------------------------------------------------------
  // L2: compare raw ways, precompute counts and orders
  // ------------------------------------------------------------------------

  wire [3:0]  raw_valid;
  wire [3:0]  raw_staged;
  wire [3:0]  raw_equal;
  wire [3:0]  raw_zero;
  wire [11:0] raw_count [0:3];
  wire [11:0] raw_sum   [0:3];
  wire [3:0]  raw_sum_full;

  // Count of the way the operation ahead writes, rebuilt from its L2 state.
  // A record one edge ahead never forwards itself, so its raw hit is final.
  wire [11:0] ahead_hit_sum = ({12{way_hit[0]}} & way_sum[11:0])  |
                              ({12{way_hit[1]}} & way_sum[23:12]) |
                              ({12{way_hit[2]}} & way_sum[35:24]) |
                              ({12{way_hit[3]}} & way_sum[47:36]);
  wire [11:0] ahead_count   = update_walker ? 12'd0 :
                              (|way_hit) ? ahead_hit_sum : {9'd0, update_multiplicity};
  wire        ahead_same    = update_valid & (update_set == read_set);
  wire        ahead_match   = (update_tile == read_tile);
  wire [12:0] ahead_add     = {1'b0, ahead_count} + {10'd0, read_multiplicity};
  wire [2:0]  ahead_below;
  wire [3:1]  ahead_not_above;

  generate
    for (w = 0; w < 4; w = w + 1) begin : compare
      wire [12:0] add = {1'b0, read_data[w][61:50]} + {10'd0, read_multiplicity};

      assign raw_count[w]       = read_data[w][61:50];
      assign raw_valid[w]       = read_data[w][62];
      assign raw_staged[w]      = read_data[w][63];
      assign raw_equal[w]       = (read_data[w][49:0] == read_tile);
      assign raw_zero[w]        = (raw_count[w] == 12'd0);
      assign raw_sum[w]         = add[12] ? 12'hfff : add[11:0];
      assign raw_sum_full[w]    = add[12] | (&add[11:0]);
    end
  endgenerate

  assign ahead_below[0]     = (ahead_count <  raw_count[0]);
  assign ahead_below[1]     = (ahead_count <  raw_count[1]);
  assign ahead_below[2]     = (ahead_count <  raw_count[2]);
  assign ahead_not_above[1] = (ahead_count <= raw_count[1]);
  assign ahead_not_above[2] = (ahead_count <= raw_count[2]);
  assign ahead_not_above[3] = (ahead_count <= raw_count[3]);

  // Pairwise order, bit set when the lower way wins (ties to the lower way)
  wire [5:0] raw_order;

  assign raw_order[0] = (raw_count[0] <= raw_count[1]);
  assign raw_order[1] = (raw_count[0] <= raw_count[2]);
  assign raw_order[2] = (raw_count[0] <= raw_count[3]);
  assign raw_order[3] = (raw_count[1] <= raw_count[2]);
  assign raw_order[4] = (raw_count[1] <= raw_count[3]);
  assign raw_order[5] = (raw_count[2] <= raw_count[3]);

  // ------------------------------------------------------------------------
  // L2 edge
  // ------------------------------------------------------------------------

  wire read_clk;

  pfu_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge clk) begin
    if (core_rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always @(posedge read_clk) begin
    update_walker       <= read_walker;
    update_tile         <= read_tile;
    update_multiplicity <= read_multiplicity;
    update_set          <= read_set;
    update_claim        <= read_claim;

    way_tile      <= {read_data[3][49:0], read_data[2][49:0], read_data[1][49:0], read_data[0][49:0]};
    way_count     <= {raw_count[3], raw_count[2], raw_count[1], raw_count[0]};
    way_sum       <= {raw_sum[3], raw_sum[2], raw_sum[1], raw_sum[0]};
    way_valid     <= raw_valid;
    way_staged    <= raw_staged;
    way_hit       <= raw_equal & raw_valid;
    way_zero      <= raw_zero;
    way_sum_full  <= raw_sum_full;
    way_order     <= raw_order;

    forward_same      <= ahead_same;
    forward_record    <= ~update_walker;
    forward_tile      <= update_tile;
    forward_count     <= ahead_count;
    forward_zero      <= (ahead_count == 12'd0);
    forward_match     <= update_walker ? raw_equal : {4{ahead_match}};
    forward_below     <= ahead_below;
    forward_not_above <= ahead_not_above;
    forward_sum       <= ahead_add[12] ? 12'hfff : ahead_add[11:0];
    forward_sum_full  <= ahead_add[12] | (&ahead_add[11:0]);
  end

  // ------------------------------------------------------------------------
  // L3: forwarding fix-up
  // ------------------------------------------------------------------------

  wire [3:0] forward   = written_mask & {4{forward_same}};
  wire [3:0] fix_valid  = (forward & written_valid)  | (~forward & way_valid);
  wire [3:0] fix_staged = (forward & written_staged) | (~forward & way_staged);
  wire [3:0] fix_hit    = (forward & written_valid & forward_match) | (~forward & way_hit);
  wire [3:0] fix_zero   = (forward & {4{forward_zero}}) | (~forward & way_zero);

  // Way 0 wins over way 1 when fix_order[0] is set, and so on
  wire [5:0] fix_order;

  assign fix_order[0] = forward[0] ? (forward[1] | forward_not_above[1]) : (forward[1] ? ~forward_below[0] : way_order[0]);
  assign fix_order[1] = forward[0] ? (forward[2] | forward_not_above[2]) : (forward[2] ? ~forward_below[0] : way_order[1]);
  assign fix_order[2] = forward[0] ? (forward[3] | forward_not_above[3]) : (forward[3] ? ~forward_below[0] : way_order[2]);
  assign fix_order[3] = forward[1] ? (forward[2] | forward_not_above[2]) : (forward[2] ? ~forward_below[1] : way_order[3]);
  assign fix_order[4] = forward[1] ? (forward[3] | forward_not_above[3]) : (forward[3] ? ~forward_below[1] : way_order[4]);
  assign fix_order[5] = forward[2] ? (forward[3] | forward_not_above[3]) : (forward[3] ? ~forward_below[2] : way_order[5]);

  // ------------------------------------------------------------------------
  // L3: record victim and count
  // ------------------------------------------------------------------------

  // The staged bits of the fixed-up ways sit beside the victim choice on purpose.
  wire [3:0] lowest;

  assign lowest[0] =  fix_order[0] &  fix_order[1] &  fix_order[2];
  assign lowest[1] = ~fix_order[0] &  fix_order[3] &  fix_order[4];
  assign lowest[2] = ~fix_order[1] & ~fix_order[3] &  fix_order[5];
  assign lowest[3] = ~fix_order[2] & ~fix_order[4] & ~fix_order[5];

  wire [3:0] free_way;

  assign free_way[0] = ~fix_valid[0];
  assign free_way[1] = ~fix_valid[1] & fix_valid[0];
  assign free_way[2] = ~fix_valid[2] & fix_valid[1] & fix_valid[0];
  assign free_way[3] = ~fix_valid[3] & fix_valid[2] & fix_valid[1] & fix_valid[0];

  wire       any_free = ~(&fix_valid);
  wire       any_hit  = |fix_hit;
  wire [3:0] victim   = any_free ? free_way : lowest;
  wire [3:0] target   = any_hit ? fix_hit : victim;

  wire [11:0] fix_sum [0:3];
  wire [3:0]  fix_sum_full;

  generate
    for (w = 0; w < 4; w = w + 1) begin : record_sum
      assign fix_sum[w]      = forward[w] ? forward_sum : way_sum[12*w +: 12];
      assign fix_sum_full[w] = forward[w] ? forward_sum_full : way_sum_full[w];
    end
  endgenerate

  wire [11:0] hit_sum    = ({12{fix_hit[0]}} & fix_sum[0]) |
                           ({12{fix_hit[1]}} & fix_sum[1]) |
                           ({12{fix_hit[2]}} & fix_sum[2]) |
                           ({12{fix_hit[3]}} & fix_sum[3]);
  wire        hit_full   = |(fix_hit & fix_sum_full);
  wire        hit_staged = |(fix_hit & fix_staged);
  wire [11:0] new_count  = any_hit ? hit_sum : {9'd0, update_multiplicity};
  wire [63:0] record_entry = {hit_staged, 1'b1, new_count, update_tile};

  // ------------------------------------------------------------------------
  // L3: walker visit
  // ------------------------------------------------------------------------

  wire [3:0] stale     = fix_valid & fix_staged & fix_zero;
  wire [3:0] candidate = fix_valid & ~stale;

  wire [2:0] earlier [0:3];

  assign earlier[0] = 3'd0;
  assign earlier[1] = {2'd0, candidate[0]};
  assign earlier[2] = {2'd0, candidate[0]} + {2'd0, candidate[1]};
  assign earlier[3] = {2'd0, candidate[0]} + {2'd0, candidate[1]} + {2'd0, candidate[2]};

  wire [3:0]  hand;
  wire [49:0] fix_tile  [0:3];
  wire [11:0] fix_count [0:3];

  generate
    for (w = 0; w < 4; w = w + 1) begin : visit
      assign hand[w]      = candidate[w] & (earlier[w] < update_claim);
      assign fix_tile[w]  = (forward[w] & forward_record) ? forward_tile : way_tile[50*w +: 50];
      assign fix_count[w] = forward[w] ? forward_count : way_count[12*w +: 12];
    end
  endgenerate

  // ------------------------------------------------------------------------
  // L3: write-back
  // ------------------------------------------------------------------------

  // Sweep writes pass zero because no operation is in L3 during a sweep.
  generate
    for (w = 0; w < 4; w = w + 1) begin : write_back
      assign write_mask[w] = (update_record & target[w]) | (update_visit & (hand[w] | stale[w]));
      assign write_data[w] = ({64{update_record}} & record_entry) |
                             ({64{update_visit & hand[w]}} & {2'b11, 12'd0, fix_tile[w]});
    end
  endgenerate

  always @(posedge clk) begin
    if (core_rst) begin
      written_mask      <= 4'd0;
      written_valid     <= 4'd0;
      written_staged    <= 4'd0;
      handoff_valid_q   <= 4'd0;
      claim_release_q   <= 3'd0;
      count_saturated_q <= 1'b0;
    end else begin
      written_mask      <= write_mask;
      written_valid     <= update_walker ? hand : 4'hf;
      written_staged    <= update_walker ? hand : {4{any_hit & hit_staged}};
      handoff_valid_q   <= {4{update_visit}} & hand;
      claim_release_q   <= update_visit ? update_claim : 3'd0;
      count_saturated_q <= update_record & any_hit & hit_full;
    end
  end

  // ------------------------------------------------------------------------
  // Hand-off to the sorter
  // ------------------------------------------------------------------------

  wire handoff_clk;

  pfu_clock_gate handoff_gate (
    .clk         (clk),
    .enable      (update_visit | core_rst),
    .test_enable (scan_en),
    .gated_clk   (handoff_clk)
  );

  always @(posedge handoff_clk) begin
    handoff_set_q   <= update_set;
    handoff_entry_q <= {fix_count[3], fix_tile[3], fix_count[2], fix_tile[2],
                        fix_count[1], fix_tile[1], fix_count[0], fix_tile[0]};
  end

  assign handoff_valid   = handoff_valid_q;
  assign handoff_set     = handoff_set_q;
  assign handoff_entry   = handoff_entry_q;
  assign claim_release   = claim_release_q;
  assign count_saturated = count_saturated_q;

endmodule
