// ==========================================================================
// apply_check.sv  Harness of the config_apply proof
// ==========================================================================

module apply_check #(
  parameter ROUND_TRIP = 9
) (
  input          clk_core,
  input          core_rst,
  input          rst_core_n,
  input          smp0_valid,
  input          smp1_valid,
  input          smp2_valid,
  input          smp3_valid,
  input  [63:0]  smp0_record,
  input  [63:0]  smp1_record,
  input  [63:0]  smp2_record,
  input  [63:0]  smp3_record,
  input  [3:0]   buffer_count,
  input  [5:0]   ranker_count,
  input          drain_busy,
  input          cfg_valid,
  input          cfg_write,
  input  [7:0]   cfg_address,
  input  [63:0]  cfg_write_data
);
  localparam [1:0] SWEEP = 2'd0;
  localparam [1:0] HOLD  = 2'd3;

  wire         accept_enable;
  wire [49:0]  hash_mult;
  wire         front_empty;
  wire         smp0_ready, smp1_ready, smp2_ready, smp3_ready;
  wire         head0_valid, head1_valid;
  wire [49:0]  head0_tile, head1_tile;
  wire [2:0]   head0_multiplicity, head1_multiplicity;
  wire [7:0]   head0_set, head1_set;
  wire         head0_pop, head1_pop;
  wire [3:0]   handoff0_valid, handoff1_valid;
  wire [7:0]   handoff0_set, handoff1_set;
  wire [247:0] handoff0_entry, handoff1_entry;
  wire         pass_close;
  wire         cfg_done;
  wire [1:0]   cfg_status;
  wire [63:0]  cfg_read_data;

  // Reset in the first cycle
  reg started = 1'b0;

  always @(posedge clk_core) started <= 1'b1;

  always @(*) begin
    if (!started) assume (core_rst);
  end

  // ------------------------------------------------------------------------
  // Config accesses as the hub crossing delivers them
  // ------------------------------------------------------------------------

  // One access is outstanding at a time. After the cfg_done cycle the next
  // access needs seven hub edges, which span more than 6 ns, and then three
  // core edges. At core and hub periods of 1.176 and 1.0 ns, 6 ns outlasts
  // five core periods, so cfg_valid comes ROUND_TRIP = 9 cycles after
  // cfg_done at the earliest, and 8 at a core period of 1.5 ns. A core reset
  // clears the crossing, so an access may follow it at once.
  reg       outstanding;
  reg [3:0] since_done;

  always @(posedge clk_core) begin
    if (core_rst) begin
      outstanding <= 1'b0;
      since_done  <= ROUND_TRIP;
    end else begin
      if (cfg_done)
        outstanding <= 1'b0;
      else if (cfg_valid)
        outstanding <= 1'b1;

      if (cfg_done)
        since_done <= 4'd1;
      else if (since_done != ROUND_TRIP)
        since_done <= since_done + 4'd1;
    end
  end

  always @(*) begin
    if (cfg_valid) begin
      assume (!outstanding);
      assume (since_done == ROUND_TRIP);
    end
  end

  // Write data above the CTRL bits only reaches HASH_MULT, and no control
  // reads HASH_MULT. One free multiplier bit still lets every write differ
  // from the value before it, which keeps the model small.
  wire [63:0] write_data = {62'd0, cfg_write_data[1:0]};

  // ------------------------------------------------------------------------
  // Front, table and the mutant registers
  // ------------------------------------------------------------------------

  pfu_front front (
    .clk_core (clk_core), .core_rst (core_rst), .rst_core_n (rst_core_n), .scan_en (1'b0),
    .smp0_valid (smp0_valid), .smp1_valid (smp1_valid), .smp2_valid (smp2_valid), .smp3_valid (smp3_valid),
    .smp0_ready (smp0_ready), .smp1_ready (smp1_ready), .smp2_ready (smp2_ready), .smp3_ready (smp3_ready),
    .smp0_record (smp0_record), .smp1_record (smp1_record), .smp2_record (smp2_record), .smp3_record (smp3_record),
    .accept_enable (accept_enable), .hash_mult (hash_mult),
    .head0_valid (head0_valid), .head0_tile (head0_tile), .head0_multiplicity (head0_multiplicity),
    .head0_set (head0_set), .head0_pop (head0_pop),
    .head1_valid (head1_valid), .head1_tile (head1_tile), .head1_multiplicity (head1_multiplicity),
    .head1_set (head1_set), .head1_pop (head1_pop),
    .front_empty (front_empty)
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
    .cfg_write_data (write_data), .cfg_done (cfg_done), .cfg_status (cfg_status),
    .cfg_read_data (cfg_read_data)
  );

  // Nets inside the flattened design, connected by the sby script
  wire        tap_advance;
  wire [3:0]  tap_merged_valid;
  wire [3:0]  tap_port_valid;
  wire [1:0]  tap_state;
  wire        tap_pending;
  wire        tap_config_sweep;
  wire        tap_config_request;
  wire        tap_config_apply;
  wire        tap_config_finish;
  wire [1:0]  tap_count_saturated;
  wire        tap_enable;
  wire        tap_saturated;
  wire        tap_hash_write;
  wire [48:0] tap_hash_next;
  wire        tap_mutant_saturated;
  wire        tap_mutant_hash_write;
  wire [48:0] tap_mutant_hash_next;

  wire        mutant_done;
  wire [1:0]  mutant_status;
  wire [63:0] mutant_read_data;
  wire        mutant_enable;
  wire [49:0] mutant_hash_mult;
  wire        mutant_request;

  pfu_core_regs_mutant mutant (
    .clk (clk_core), .core_rst (core_rst),
    .cfg_valid (cfg_valid), .cfg_write (cfg_write), .cfg_address (cfg_address), .cfg_write_data (write_data),
    .cfg_done (mutant_done), .cfg_status (mutant_status), .cfg_read_data (mutant_read_data),
    .count_saturated (tap_count_saturated), .enable (mutant_enable), .hash_mult (mutant_hash_mult),
    .config_request (mutant_request), .config_apply (tap_config_apply), .config_finish (tap_config_finish)
  );

  // ------------------------------------------------------------------------
  // Proof
  // ------------------------------------------------------------------------

  // A record leaving the port registers is hashed with the Booth digits of
  // the cycle before, so the multipliers are compared one cycle late.
  wire differ  = (mutant_hash_mult != hash_mult);
  wire hashing = tap_advance & |tap_merged_valid;

  reg differ_q = 1'b0;

  always @(posedge clk_core) differ_q <= differ;

  // Cycles since the ports last took records that can still be in the front
  reg [3:0] since_ready;

  always @(posedge clk_core) begin
    if (core_rst)
      since_ready <= 4'd15;
    else if (smp0_ready)
      since_ready <= 4'd1;
    else if (since_ready != 4'd15)
      since_ready <= since_ready + 4'd1;
  end

  wire disabled = !tap_enable && !outstanding;

  always @(*) begin
    if (started) begin
      // Obligation
      assert (!(differ_q && hashing));
      assert (mutant_done      == cfg_done);
      assert (mutant_status    == cfg_status);
      assert (mutant_read_data == cfg_read_data);
      assert (mutant_enable    == tap_enable);
      assert (mutant_request   == tap_config_request);

      // Mutant state
      assert (tap_mutant_saturated  == tap_saturated);
      assert (tap_mutant_hash_write == tap_hash_write);
      assert (tap_mutant_hash_next  == tap_hash_next);
      if (differ)
        assert (tap_hash_write && mutant_hash_mult[49:1] == tap_hash_next);
      if (tap_hash_write && tap_state == HOLD)
        assert (mutant_hash_mult[49:1] == tap_hash_next);

      // Walker and access protocol
      if (tap_state == HOLD)     assert (tap_pending);
      if (tap_config_sweep)      assert (tap_pending && tap_state == SWEEP);
      if (tap_pending)           assert (outstanding && !accept_enable);
      if (cfg_done)              assert (outstanding);
      if (tap_state == SWEEP)    assert (front_empty && !accept_enable);

      // Ports closed after a disable
      if (disabled && since_done >= 4'd2) assert (!accept_enable);
      if (disabled && since_done >= 4'd3) assert (!smp0_ready);
      if (disabled)                       assert (since_ready + 5'd1 >= since_done);
      if (tap_hash_write) begin
        assert (!tap_enable && outstanding && !tap_config_sweep);
        assert (!accept_enable && !smp0_ready);
        assert (since_ready >= ROUND_TRIP);
      end
      if (differ)   assert (since_ready >= ROUND_TRIP + 1);
      if (differ_q) assert (since_ready >= ROUND_TRIP + 2);

      // A record leaves the port registers within ten cycles
      if (|tap_port_valid) assert (since_ready <= 4'd10);
    end
  end
endmodule
