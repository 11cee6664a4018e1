// ==========================================================================
// pfu_walker.v  Drain walker, passes and table sweeps
// ==========================================================================

module pfu_walker #(
  parameter RANKER_DEPTH = 24
) (
  input         clk,
  input         core_rst,

  input         front_empty,
  input         head0_valid,
  input         head1_valid,
  input  [1:0]  lane_busy,
  input  [1:0]  visit_issue,
  input  [2:0]  claim_release0,
  input  [2:0]  claim_release1,
  input  [3:0]  handoff0_valid,
  input  [3:0]  handoff1_valid,

  output [1:0]  visit_request,
  output [15:0] visit_set,
  output [5:0]  visit_claim,

  output        sweep_write,
  output [7:0]  sweep_set,
  output        sweeping,
  output        paused,

  input  [3:0]  buffer_count,
  input  [5:0]  ranker_count,
  output        pass_close,
  input         drain_busy,

  input         config_request,
  output        config_apply,
  output        config_finish
);

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  localparam SWEEP = 2'd0;
  localparam VISIT = 2'd1;
  localparam DRAIN = 2'd2;
  localparam HOLD  = 2'd3;

  reg  [1:0] state;
  reg  [7:0] sweep_count;
  reg        pending;
  reg        pass_close_q;
  reg        resume_drain;
  reg        lead;
  reg  [7:0] cursor0;
  reg  [7:0] cursor1;
  reg  [8:0] visited0;
  reg  [8:0] visited1;
  reg  [4:0] claimed;
  reg        config_sweep;

  localparam [6:0] DEPTH = RANKER_DEPTH;

  // ------------------------------------------------------------------------
  // Free places
  // ------------------------------------------------------------------------

  // The free places are kept as two counts that follow every event that
  // moves them, so the room is ready early in the cycle. Within a pass the
  // ranker only takes entries, and the buffer passes one to it in every
  // cycle in which it holds any. Both counts start full with each pass,
  // when the buffer, the ranker and the claims are all empty.
  reg  [3:0] buffer_free;
  reg  [6:0] ranker_free;

  wire [6:0] room = ({3'd0, buffer_free} < ranker_free) ? {3'd0, buffer_free} : ranker_free;

  wire [2:0] delivered0 = {2'd0, handoff0_valid[0]} + {2'd0, handoff0_valid[1]} + {2'd0, handoff0_valid[2]} + {2'd0, handoff0_valid[3]};
  wire [2:0] delivered1 = {2'd0, handoff1_valid[0]} + {2'd0, handoff1_valid[1]} + {2'd0, handoff1_valid[2]} + {2'd0, handoff1_valid[3]};
  wire [2:0] unused0    = claim_release0 - delivered0;
  wire [2:0] unused1    = claim_release1 - delivered1;
  wire [3:0] unused     = {1'b0, unused0} + {1'b0, unused1};
  wire       buffer_pop = (buffer_count != 4'd0);

  wire       walking   = (state == VISIT) & ~pending;
  wire       want0     = walking & ~visited0[8];
  wire       want1     = walking & ~visited1[8];
  wire       want_lead = lead ? want1 : want0;
  wire       want_next = lead ? want0 : want1;

  // The lead half claims first, the other half from what is left.
  wire       lead_request = want_lead & (room != 7'd0);
  wire [2:0] lead_claim   = (room > 7'd4) ? 3'd4 : room[2:0];
  wire [6:0] next_room    = room - (lead_request ? {4'd0, lead_claim} : 7'd0);
  wire       next_request = want_next & (next_room != 7'd0);
  wire [2:0] next_claim   = (next_room > 7'd4) ? 3'd4 : next_room[2:0];

  wire [2:0] claim0 = lead ? next_claim : lead_claim;
  wire [2:0] claim1 = lead ? lead_claim : next_claim;

  assign visit_request = lead ? {lead_request, next_request} : {next_request, lead_request};
  assign visit_claim   = {claim1, claim0};
  assign visit_set     = {cursor1, cursor0};

  wire [4:0] claim_add  = (visit_issue[0] ? {2'd0, claim0} : 5'd0) + (visit_issue[1] ? {2'd0, claim1} : 5'd0);
  wire [4:0] claim_drop = {2'd0, claim_release0} + {2'd0, claim_release1};

  // The lead passes on only when the lead half has issued. Toggling every
  // cycle locks in step with the four-cycle claim of a visit, so with little
  // room one half took every visit and the other stalled for a whole round.
  always @(posedge clk) begin
    if (core_rst) begin
      claimed <= 5'd0;
      lead    <= 1'b0;
    end else begin
      claimed <= claimed + claim_add - claim_drop;
      if (visit_issue[lead]) begin
        lead <= ~lead;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Cursors
  // ------------------------------------------------------------------------

  wire sweep_end  = (state == SWEEP) & (sweep_count == 8'hff);
  wire pass_start = (sweep_end & ~(pending & ~config_sweep) & ~(config_sweep & resume_drain)) |
                    ((state == DRAIN) & ~pass_close_q & ~drain_busy & ~pending);

  always @(posedge clk) begin
    if (core_rst || pass_start) begin
      buffer_free <= 4'd8;
      ranker_free <= DEPTH;
    end else begin
      buffer_free <= buffer_free + unused + {3'd0, buffer_pop} - claim_add[3:0];
      ranker_free <= ranker_free + {3'd0, unused} - {2'd0, claim_add};
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      cursor0  <= 8'd0;
      cursor1  <= 8'd0;
      visited0 <= 9'd0;
      visited1 <= 9'd0;
    end else begin
      if (visit_issue[0]) begin
        cursor0 <= cursor0 + 8'd1;
      end
      if (visit_issue[1]) begin
        cursor1 <= cursor1 + 8'd1;
      end
      if (pass_start) begin
        visited0 <= 9'd0;
        visited1 <= 9'd0;
      end else begin
        if (visit_issue[0]) begin
          visited0 <= visited0 + 9'd1;
        end
        if (visit_issue[1]) begin
          visited1 <= visited1 + 9'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pass and sweep control
  // ------------------------------------------------------------------------

  wire ranker_full = ({1'b0, ranker_count} + {3'd0, buffer_count}) >= DEPTH;
  wire pass_done   = (claimed == 5'd0) & (ranker_full | (visited0[8] & visited1[8]));

  // Records still upstream would carry the old hash, so the front must be empty too.
  // A drain in progress is not waited for: behind a full ring it could wait
  // for a consumer write that queues behind this very request. The pass in
  // progress is closed here instead, so no pass mixes the two multipliers.
  wire quiet = front_empty & ~head0_valid & ~head1_valid & ~(|lane_busy) &
               (claimed == 5'd0);

  wire hold_done = (state == HOLD) & quiet;

  always @(posedge clk) begin
    if (core_rst) begin
      state        <= SWEEP;
      sweep_count  <= 8'd0;
      pass_close_q <= 1'b0;
      resume_drain <= 1'b0;
    end else begin
      pass_close_q <= 1'b0;

      case (state)
        SWEEP: begin
          sweep_count <= sweep_count + 8'd1;
          if (sweep_end) begin
            if (config_sweep && resume_drain) begin
              state <= DRAIN;
            end else begin
              state <= pass_start ? VISIT : HOLD;
            end
            resume_drain <= 1'b0;
          end
        end
        VISIT: begin
          if (pending) begin
            state <= HOLD;
          end else if (pass_done) begin
            state        <= DRAIN;
            pass_close_q <= 1'b1;
          end
        end
        DRAIN: begin
          if (pending) begin
            state        <= HOLD;
            resume_drain <= 1'b1;
          end else if (!pass_close_q && !drain_busy) begin
            state <= VISIT;
          end
        end
        default: begin
          if (quiet) begin
            state        <= SWEEP;
            resume_drain <= 1'b1;
            pass_close_q <= ~resume_drain;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Configuration pause
  // ------------------------------------------------------------------------

  // Only a sweep that follows a hold answers the request, never the reset sweep.
  always @(posedge clk) begin
    if (core_rst) begin
      pending      <= 1'b0;
      config_sweep <= 1'b0;
    end else begin
      if (config_request) begin
        pending <= 1'b1;
      end else if (sweep_end && config_sweep) begin
        pending <= 1'b0;
      end

      if (hold_done) begin
        config_sweep <= 1'b1;
      end else if (sweep_end) begin
        config_sweep <= 1'b0;
      end
    end
  end

  assign config_apply  = hold_done;
  assign config_finish = sweep_end & config_sweep;

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign sweep_write  = (state == SWEEP) & ~core_rst;
  assign sweep_set    = sweep_count;
  assign sweeping     = (state == SWEEP);
  assign paused       = pending;
  assign pass_close   = pass_close_q;

endmodule
