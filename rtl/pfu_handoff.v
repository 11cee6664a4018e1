// ==========================================================================
// pfu_handoff.v  Eight-entry buffer from the walker to the ranker
// ==========================================================================

module pfu_handoff (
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
  output         head_valid,
  output [72:0]  head_entry
);

  // --------------------------------------------------------------------------
  // Arrivals, lane 0 ways first
  // --------------------------------------------------------------------------
  wire [7:0]   arrival_valid = {handoff1_valid, handoff0_valid};
  wire [495:0] arrival_way   = {handoff1_entry, handoff0_entry};
  wire [583:0] arrival_entry;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : arrival
      localparam integer WAY  = k % 4;
      localparam integer HALF = k / 4;

      wire [7:0] set = HALF[0] ? handoff1_set : handoff0_set;

      assign arrival_entry[73*k +: 73] = {WAY[1:0], set, HALF[0], arrival_way[62*k +: 62]};
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] occupancy;

  reg [3:0]  arrivals;
  reg [23:0] arrival_slot;
  integer    a;

  always @(*) begin
    arrivals = 4'd0;
    for (a = 0; a < 8; a = a + 1) begin
      arrival_slot[3*a +: 3] = write_pointer + arrivals[2:0];
      arrivals = arrivals + {3'd0, arrival_valid[a]};
    end
  end

  assign head_valid   = |occupancy;
  assign buffer_count = occupancy;

  // The walker's free-place accounting keeps the buffer within eight entries.
  // The occupancy is deliberately not clamped, so an overflow shows up as a
  // buffer_count above 8 rather than as a silently lost entry.
  always @(posedge clk_core) begin
    if (core_rst) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      occupancy     <= 4'd0;
    end else begin
      write_pointer <= write_pointer + arrivals[2:0];
      read_pointer  <= read_pointer + {2'd0, head_valid};
      occupancy     <= occupancy + arrivals - {3'd0, head_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Slot write select
  // --------------------------------------------------------------------------
  reg [7:0]   slot_write;
  reg [583:0] slot_data;
  integer     s;
  integer     b;

  always @(*) begin
    for (s = 0; s < 8; s = s + 1) begin
      slot_write[s]         = 1'b0;
      slot_data[73*s +: 73] = 73'd0;
      for (b = 0; b < 8; b = b + 1) begin
        if (arrival_valid[b] && arrival_slot[3*b +: 3] == s[2:0]) begin
          slot_write[s]         = 1'b1;
          slot_data[73*s +: 73] = slot_data[73*s +: 73] | arrival_entry[73*b +: 73];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  wire [583:0] slot_value;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : slot
      pfu_gated_register #(.WIDTH(73)) storage (
        .clk         (clk_core),
        .enable      (slot_write[g] | core_rst),
        .test_enable (scan_en),
        .d           (slot_data[73*g +: 73]),
        .q           (slot_value[73*g +: 73])
      );
    end
  endgenerate

  assign head_entry = slot_value[73*read_pointer +: 73];

endmodule
