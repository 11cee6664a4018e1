// ==========================================================================
// pfu_ranker.v  Sorted entry array with one-cycle insertion
// ==========================================================================

module pfu_ranker #(
  parameter RANKER_DEPTH = 24
) (
  input         clk_core,
  input         core_rst,
  input         scan_en,
  input         load_valid,
  input  [72:0] load_entry,
  input         pop,
  output [5:0]  ranker_count,
  output        inserting,
  output        head_valid,
  output        head_last,
  output [72:0] head_entry
);

  localparam WIDTH = 73;

  // --------------------------------------------------------------------------
  // Insertion register
  // --------------------------------------------------------------------------
  reg         new_valid;
  wire [72:0] new_entry;

  pfu_gated_register #(.WIDTH(WIDTH)) new_storage (
    .clk         (clk_core),
    .enable      (load_valid | core_rst),
    .test_enable (scan_en),
    .d           (load_entry),
    .q           (new_entry)
  );

  always @(posedge clk_core) begin
    if (core_rst) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= load_valid;
    end
  end

  wire [15:0] new_urgency = {new_entry[49:46], new_entry[61:50]};

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  reg [RANKER_DEPTH-1:0] valid;
  reg [5:0]              occupancy;

  // The occupancy includes the entry waiting in the insertion register, so the
  // walker never hands over more than the array can hold. It is not clamped.
  always @(posedge clk_core) begin
    if (core_rst) begin
      occupancy <= 6'd0;
    end else begin
      occupancy <= occupancy + {5'd0, load_valid} - {5'd0, pop};
    end
  end

  always @(posedge clk_core) begin
    if (core_rst) begin
      valid <= {RANKER_DEPTH{1'b0}};
    end else if (new_valid) begin
      valid <= {valid[RANKER_DEPTH-2:0], 1'b1};
    end else if (pop) begin
      valid <= {1'b0, valid[RANKER_DEPTH-1:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Entry array, head at index 0
  // --------------------------------------------------------------------------
  wire [WIDTH*RANKER_DEPTH-1:0]     entry_value;
  wire [WIDTH*(RANKER_DEPTH+2)-1:0] neighbour = {{WIDTH{1'b0}}, entry_value, {WIDTH{1'b0}}};
  wire [RANKER_DEPTH-1:0]           valid_above = {valid[RANKER_DEPTH-2:0], 1'b1};
  wire [RANKER_DEPTH-1:0]           stays;
  wire [RANKER_DEPTH-1:0]           stays_above = {stays[RANKER_DEPTH-2:0], 1'b1};

  // Entry i stays when it ranks at or above the new entry, takes the new entry
  // when it is the first one that does not, and otherwise takes entry i-1.
  // A pop moves every entry up by one and only happens with no insertion pending.
  genvar i;
  generate
    for (i = 0; i < RANKER_DEPTH; i = i + 1) begin : entry
      wire [WIDTH-1:0] previous = neighbour[WIDTH*i +: WIDTH];
      wire [WIDTH-1:0] next     = neighbour[WIDTH*(i+2) +: WIDTH];
      wire [3:0]       level    = entry_value[WIDTH*i+46 +: 4];
      wire [11:0]      count    = entry_value[WIDTH*i+50 +: 12];
      wire [15:0]      urgency  = {level, count};

      assign stays[i] = valid[i] & (urgency >= new_urgency);

      wire take_new = new_valid & ~stays[i] & stays_above[i];
      wire moves    = new_valid & ~stays[i] & valid_above[i];
      wire shifts   = pop & valid[i];

      wire [WIDTH-1:0] update = take_new  ? new_entry :
                                new_valid ? previous  :
                                            next;

      pfu_gated_register #(.WIDTH(WIDTH)) storage (
        .clk         (clk_core),
        .enable      (moves | shifts | core_rst),
        .test_enable (scan_en),
        .d           (update),
        .q           (entry_value[WIDTH*i +: WIDTH])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign ranker_count = occupancy;
  assign inserting    = new_valid;
  assign head_valid   = valid[0];
  assign head_last    = valid[0] & ~valid[1];
  assign head_entry   = entry_value[WIDTH-1:0];

endmodule
