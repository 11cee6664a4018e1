// ==========================================================================
// pfu_half_queue.v  Eight-entry record queue of one table half
// ==========================================================================

module pfu_half_queue (
  input          clk_core,
  input          core_rst,
  input          scan_en,
  input          advance,
  input  [3:0]   write_select,
  input  [199:0] record_tile,
  input  [11:0]  record_multiplicity,
  input  [31:0]  record_set,
  input          pop,
  output         head_valid,
  output [49:0]  head_tile,
  output [2:0]   head_multiplicity,
  output [7:0]   head_set,
  output reg [3:0] count,
  output [3:0]   consume
);

  reg [2:0] read_pointer;
  reg [2:0] write_pointer;

  // ------------------------------------------------------------------------
  // Write ranks
  // ------------------------------------------------------------------------

  // Records of this half in the H2 group take consecutive entries, lower
  // port first.
  wire [2:0] rank1;
  wire [2:0] rank2;
  wire [2:0] rank3;
  wire [2:0] write_total;
  wire [2:0] slot0;
  wire [2:0] slot1;
  wire [2:0] slot2;
  wire [2:0] slot3;

  assign rank1       = {2'd0, write_select[0]};
  assign rank2       = rank1 + {2'd0, write_select[1]};
  assign rank3       = rank2 + {2'd0, write_select[2]};
  assign write_total = rank3 + {2'd0, write_select[3]};
  assign slot0       = write_pointer;
  assign slot1       = write_pointer + rank1;
  assign slot2       = write_pointer + rank2;
  assign slot3       = write_pointer + rank3;

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------

  wire [60:0]  record0;
  wire [60:0]  record1;
  wire [60:0]  record2;
  wire [60:0]  record3;
  wire [487:0] entries;

  assign record0 = {record_set[7:0],   record_multiplicity[2:0],  record_tile[49:0]};
  assign record1 = {record_set[15:8],  record_multiplicity[5:3],  record_tile[99:50]};
  assign record2 = {record_set[23:16], record_multiplicity[8:6],  record_tile[149:100]};
  assign record3 = {record_set[31:24], record_multiplicity[11:9], record_tile[199:150]};

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : slot
      wire [3:0]  hit;
      wire        entry_clock;
      reg  [60:0] stored;

      assign hit[0] = advance & write_select[0] & (slot0 == entry);
      assign hit[1] = advance & write_select[1] & (slot1 == entry);
      assign hit[2] = advance & write_select[2] & (slot2 == entry);
      assign hit[3] = advance & write_select[3] & (slot3 == entry);

      pfu_clock_gate gate (
        .clk         (clk_core),
        .enable      ((|hit) | core_rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        stored <= ({61{hit[0]}} & record0) | ({61{hit[1]}} & record1) | ({61{hit[2]}} & record2) | ({61{hit[3]}} & record3);
      end

      assign entries[61*entry +: 61] = stored;
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Head and bypass
  // ------------------------------------------------------------------------

  // With the queue empty the first H2 record of this half is offered
  // directly. Both sources are registers, so the head is ready early.
  wire        queue_empty;
  wire [3:0]  first;
  wire [60:0] bypass_record;
  wire [60:0] head_record;

  assign queue_empty   = (count == 4'd0);
  assign first[0]      = write_select[0];
  assign first[1]      = write_select[1] & ~write_select[0];
  assign first[2]      = write_select[2] & ~|write_select[1:0];
  assign first[3]      = write_select[3] & ~|write_select[2:0];
  assign bypass_record = ({61{first[0]}} & record0) | ({61{first[1]}} & record1) | ({61{first[2]}} & record2) | ({61{first[3]}} & record3);
  assign head_record   = queue_empty ? bypass_record : entries[61*read_pointer +: 61];

  assign head_valid        = ~queue_empty | (|write_select);
  assign head_tile         = head_record[49:0];
  assign head_multiplicity = head_record[52:50];
  assign head_set          = head_record[60:53];

  // ------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------

  // A bypassed record popped while the pipe advances is still written, and
  // the read pointer steps over it. Popped while the pipe stands, it is
  // cleared in its H2 register instead.
  wire pop_taken;
  wire read_step;

  assign pop_taken = pop & head_valid;
  assign read_step = pop_taken & (advance | ~queue_empty);
  assign consume   = first & {4{pop_taken & queue_empty & ~advance}};

  // The pop comes late from the lane's arbitration, so both counts are
  // ready before it and the pop only selects one.
  wire [3:0] count_added = count + (advance ? {1'b0, write_total} : 4'd0);
  wire [3:0] count_taken = count_added - 4'd1;

  always @(posedge clk_core) begin
    if (core_rst) begin
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (advance)
        write_pointer <= write_pointer + write_total;
      if (read_step)
        read_pointer <= read_pointer + 3'd1;
      count <= read_step ? count_taken : count_added;
    end
  end

endmodule
