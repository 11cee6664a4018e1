// ==========================================================================
// pfu_ring_writer.v  Descriptor queue and outbound hub link
// ==========================================================================

module pfu_ring_writer (
  input          clk_core,
  input          core_queue_rst,
  input          desc_valid,
  input  [94:0]  desc_data,
  input          desc_last,
  output         desc_ready,
  input          clk_hub,
  input          hub_queue_rst,
  input          hub_rst,
  input          rst_hub_n,
  input          scan_en,
  input          hub_tx_credit,
  output         hub_tx_valid,
  output         hub_tx_kind,
  output [11:0]  hub_tx_index,
  output [127:0] hub_tx_data,
  input          response_valid,
  input  [127:0] response_data,
  input  [7:0]   response_address,
  output         response_taken,
  input  [12:0]  ring_size,
  input  [12:0]  ring_consumer,
  input          ring_restart,
  input          descriptor_hold,
  output [12:0]  ring_producer,
  output [4:0]   link_credits
);

  // ------------------------------------------------------------------------
  // Gray code helpers
  // ------------------------------------------------------------------------
  function [6:0] to_gray;
    input [6:0] binary;
    begin
      to_gray = binary ^ (binary >> 1);
    end
  endfunction

  function [6:0] from_gray;
    input [6:0] gray;
    integer i;
    begin
      from_gray[6] = gray[6];
      for (i = 5; i >= 0; i = i - 1) begin
        from_gray[i] = from_gray[i + 1] ^ gray[i];
      end
    end
  endfunction

  // Hub read state seen by the core side and the macros
  reg        read_pending;
  reg  [6:0] read_pointer;
  reg  [6:0] read_gray;
  wire       issue_read;

  // ========================================================================
  // Core side
  // ========================================================================
  reg  [6:0] write_pointer;
  reg  [6:0] write_gray;
  reg  [6:0] pass_count;
  reg  [6:0] pass_gray;
  reg        last_written;
  reg        ready;
  wire [6:0] read_gray_core;
  wire [6:0] read_pointer_core;
  wire       push;
  wire [6:0] write_pointer_next;
  wire [6:0] pass_count_next;

  pfu_sync #(.WIDTH(7)) read_pointer_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  assign read_pointer_core  = from_gray(read_gray_core);
  assign push               = desc_valid & ready;
  assign write_pointer_next = write_pointer + {6'd0, push};
  assign pass_count_next    = pass_count + {6'd0, last_written};

  // Write pointer and pass marker
  // The pass count moves one cycle after the pointer that covers the pass's
  // last descriptor, so the hub never sees a pass before its entries.
  always @(posedge clk_core) begin
    if (core_queue_rst) begin
      write_pointer <= 7'd0;
      write_gray    <= 7'd0;
      pass_count    <= 7'd0;
      pass_gray     <= 7'd0;
      last_written  <= 1'b0;
      ready         <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
      pass_count    <= pass_count_next;
      pass_gray     <= to_gray(pass_count_next);
      last_written  <= push & desc_last;
      ready         <= (write_pointer_next - read_pointer_core) != 7'd64;
    end
  end

  assign desc_ready = ready;

  // ------------------------------------------------------------------------
  // Queue macros
  // ------------------------------------------------------------------------
  wire [63:0] low_word;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] high_word;
  /* verilator lint_on UNUSEDSIGNAL */

  pfu_queue_ram queue_low (
    .write_clk     (clk_core),
    .write         (push),
    .write_address (write_pointer[5:0]),
    .write_data    (desc_data[63:0]),
    .read_clk      (clk_hub),
    .read          (issue_read),
    .read_address  (read_pointer[5:0]),
    .read_data     (low_word)
  );

  pfu_queue_ram queue_high (
    .write_clk     (clk_core),
    .write         (push),
    .write_address (write_pointer[5:0]),
    .write_data    ({32'd0, desc_last, desc_data[94:64]}),
    .read_clk      (clk_hub),
    .read          (issue_read),
    .read_address  (read_pointer[5:0]),
    .read_data     (high_word)
  );

  // ========================================================================
  // Hub side
  // ========================================================================
  wire [6:0] write_gray_hub;
  wire [6:0] pass_gray_hub;
  wire [6:0] write_pointer_hub;
  wire [6:0] pass_count_hub;

  pfu_sync #(.WIDTH(14)) write_pointer_sync (
    .clk   (clk_hub),
    .rst_n (rst_hub_n),
    .d     ({pass_gray, write_gray}),
    .q     ({pass_gray_hub, write_gray_hub})
  );

  assign write_pointer_hub = from_gray(write_gray_hub);
  assign pass_count_hub    = from_gray(pass_gray_hub);

  // ------------------------------------------------------------------------
  // Read ahead into a two-entry buffer
  // ------------------------------------------------------------------------
  reg  [6:0]  passes_sent;
  reg  [1:0]  buffer_count;
  reg  [95:0] buffer_head;
  reg  [95:0] buffer_tail;
  wire [95:0] read_entry;
  wire [1:0]  buffer_after_pop;
  wire        send_descriptor;
  wire        send_response;
  wire        descriptor_due;
  wire [6:0]  read_pointer_next;

  assign read_entry        = {high_word[31:0], low_word};
  assign buffer_after_pop  = buffer_count - {1'b0, send_descriptor};
  assign issue_read        = !hub_queue_rst
                           && (read_pointer != write_pointer_hub)
                           && ((buffer_after_pop + {1'b0, read_pending}) < 2'd2);
  assign read_pointer_next = read_pointer + {6'd0, issue_read};

  always @(posedge clk_hub) begin
    if (hub_queue_rst) begin
      read_pending  <= 1'b0;
      read_pointer <= 7'd0;
      read_gray    <= 7'd0;
      buffer_count <= 2'd0;
      passes_sent  <= 7'd0;
    end else begin
      read_pending  <= issue_read;
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
      buffer_count <= buffer_after_pop + {1'b0, read_pending};
      passes_sent  <= passes_sent + {6'd0, send_descriptor & buffer_head[95]};
    end
  end

  // The gate enables leave out the ring-full compare, which comes too late
  // for a gate, so they cover more cycles and the loads keep their conditions.
  wire head_clock;
  wire tail_clock;

  pfu_clock_gate head_gate (
    .clk         (clk_hub),
    .enable      (read_pending | descriptor_due | hub_rst),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  pfu_clock_gate tail_gate (
    .clk         (clk_hub),
    .enable      ((read_pending & (buffer_count != 2'd0)) | hub_rst),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always @(posedge head_clock) begin
    if (read_pending && buffer_after_pop == 2'd0) begin
      buffer_head <= read_entry;
    end else if (send_descriptor) begin
      buffer_head <= buffer_tail;
    end
  end

  always @(posedge tail_clock) begin
    if (read_pending && buffer_after_pop == 2'd1) begin
      buffer_tail <= read_entry;
    end
  end

  // ------------------------------------------------------------------------
  // Credits and ring indices
  // ------------------------------------------------------------------------
  reg         credit_in;
  reg  [4:0]  credits;
  reg  [12:0] producer;
  reg  [31:0] timestamp;
  wire        have_credit;
  wire        ring_full;
  wire        pass_ready;
  wire [12:0] producer_step;

  assign have_credit     = credits != 5'd0;
  assign ring_full       = (producer[11:0] == ring_consumer[11:0]) && (producer[12] != ring_consumer[12]);
  assign pass_ready      = pass_count_hub != passes_sent;
  assign send_response   = !hub_rst && response_valid && have_credit;
  assign send_descriptor = !hub_rst && !hub_queue_rst && !send_response && have_credit && !ring_full
                         && !descriptor_hold && pass_ready && (buffer_count != 2'd0);
  assign producer_step   = {1'b0, producer[11:0]} + 13'd1;
  assign descriptor_due  = have_credit && pass_ready && (buffer_count != 2'd0);

  always @(posedge clk_hub) begin
    if (hub_rst) begin
      credit_in <= 1'b0;
      credits   <= 5'd0;
      producer  <= 13'd0;
      timestamp <= 32'd0;
    end else begin
      credit_in <= hub_tx_credit;
      timestamp <= timestamp + 32'd1;
      if (credit_in && !(send_response || send_descriptor) && credits != 5'd31) begin
        credits <= credits + 5'd1;
      end else if (!credit_in && (send_response || send_descriptor)) begin
        credits <= credits - 5'd1;
      end
      // A taken RING_SIZE write holds descriptors in its cycle and restarts
      // the ring at index 0
      if (ring_restart) begin
        producer <= 13'd0;
      end else if (send_descriptor) begin
        if (producer_step >= ring_size) begin
          producer <= {~producer[12], 12'd0};
        end else begin
          producer <= {producer[12], producer_step[11:0]};
        end
      end
    end
  end

  assign ring_producer  = producer;
  assign link_credits   = credits;
  assign response_taken = send_response;

  // ------------------------------------------------------------------------
  // Output flops
  // ------------------------------------------------------------------------
  reg         tx_valid;
  reg         tx_kind;
  reg [11:0]  tx_index;
  reg [127:0] tx_data;
  wire        tx_clock;

  always @(posedge clk_hub or negedge rst_hub_n) begin
    if (!rst_hub_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= send_response | send_descriptor;
    end
  end

  pfu_clock_gate tx_gate (
    .clk         (clk_hub),
    .enable      ((have_credit & response_valid) | descriptor_due | hub_rst),
    .test_enable (scan_en),
    .gated_clk   (tx_clock)
  );

  always @(posedge tx_clock) begin
    if (send_response) begin
      tx_kind  <= 1'b1;
      tx_index <= {4'h0, response_address};
      tx_data  <= response_data;
    end else if (send_descriptor) begin
      tx_kind  <= 1'b0;
      tx_index <= producer[11:0];
      tx_data  <= {timestamp + 32'd1, producer[12], buffer_head[94:0]};
    end
  end

  assign hub_tx_valid = tx_valid;
  assign hub_tx_kind  = tx_kind;
  assign hub_tx_index = tx_index;
  assign hub_tx_data  = tx_data;

endmodule
