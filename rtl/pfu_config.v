// ==========================================================================
// pfu_config.v  Inbound config packets, hub registers, core access
// ==========================================================================

module pfu_config (
  input          clk_hub,
  input          hub_rst,
  input          rst_hub_n,
  input          hub_core_down,
  input          scan_en,
  input          hub_rx_valid,
  // Packet bits outside the opcode, tag, address and data are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  [127:0] hub_rx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output         hub_rx_credit,
  output         response_valid,
  output [127:0] response_data,
  output [7:0]   response_address,
  input          response_taken,
  output [12:0]  ring_size,
  output [12:0]  ring_consumer,
  input  [12:0]  ring_producer,
  input  [4:0]   link_credits,
  output         ring_restart,
  output         descriptor_hold,
  input          clk_core,
  input          core_rst,
  output         cfg_valid,
  output         cfg_write,
  output [7:0]   cfg_address,
  output [63:0]  cfg_write_data,
  input          cfg_done,
  input  [1:0]   cfg_status,
  // Read data bits 63 to 50 are 0 in every core register, so they are not held
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0]  cfg_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam [1:0] STATUS_OK      = 2'd0;
  localparam [1:0] STATUS_REFUSED = 2'd1;
  localparam [1:0] STATUS_RESET   = 2'd2;
  localparam [1:0] STATUS_DECODE  = 2'd3;

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_EXECUTE = 3'd1;
  localparam [2:0] STATE_START   = 3'd2;
  localparam [2:0] STATE_WAIT    = 3'd3;
  localparam [2:0] STATE_RESPOND = 3'd4;

  // ========================================================================
  // Hub side
  // ========================================================================

  // ------------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------------
  reg        rx_valid;
  reg [81:0] rx_packet;

  always @(posedge clk_hub) begin
    if (hub_rst) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= hub_rx_valid;
    end
  end

  // The packet register loads in reset as well, which is harmless because
  // rx_valid is cleared then and no buffer entry takes the packet.
  wire rx_clock;

  pfu_clock_gate rx_gate (
    .clk         (clk_hub),
    .enable      (hub_rx_valid | hub_rst),
    .test_enable (scan_en),
    .gated_clk   (rx_clock)
  );

  always @(posedge rx_clock) begin
    rx_packet <= {hub_rx_data[127:64], hub_rx_data[23:8], hub_rx_data[1:0]};
  end

  // ------------------------------------------------------------------------
  // Inbound buffer, four packets
  // ------------------------------------------------------------------------
  wire [327:0] entries;
  reg  [2:0]   buffer_write;
  reg  [2:0]   buffer_read;
  wire         buffer_empty;
  wire         buffer_full;
  wire         pop;
  wire [81:0]  head;
  reg  [2:0]   state;

  assign buffer_empty = buffer_write == buffer_read;
  assign buffer_full  = (buffer_write[1:0] == buffer_read[1:0]) && (buffer_write[2] != buffer_read[2]);
  assign pop          = (state == STATE_IDLE) && !buffer_empty;
  assign head         = entries[82*buffer_read[1:0] +: 82];

  always @(posedge clk_hub) begin
    if (hub_rst) begin
      buffer_write <= 3'd0;
      buffer_read  <= 3'd0;
    end else begin
      if (rx_valid && !buffer_full) begin
        buffer_write <= buffer_write + 3'd1;
      end
      if (pop) begin
        buffer_read <= buffer_read + 3'd1;
      end
    end
  end

  // Entries loaded in reset are never read, since the pointers clear then.
  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : buffer_entry
      wire        entry_clock;
      reg  [81:0] stored;

      pfu_clock_gate gate (
        .clk         (clk_hub),
        .enable      ((rx_valid & ~buffer_full & (buffer_write[1:0] == entry)) | hub_rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        stored <= rx_packet;
      end

      assign entries[82*entry +: 82] = stored;
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Inbound credits
  // ------------------------------------------------------------------------
  // Four credits are owed when the hub domain leaves reset.
  reg [2:0] credits_owed;
  reg       rx_credit;

  always @(posedge clk_hub) begin
    if (hub_rst) begin
      credits_owed <= 3'd4;
    end else begin
      credits_owed <= credits_owed + {2'd0, pop} - {2'd0, credits_owed != 3'd0};
    end
  end

  always @(posedge clk_hub or negedge rst_hub_n) begin
    if (!rst_hub_n) begin
      rx_credit <= 1'b0;
    end else begin
      rx_credit <= !hub_rst && (credits_owed != 3'd0);
    end
  end

  assign hub_rx_credit = rx_credit;

  // ------------------------------------------------------------------------
  // Packet processing
  // ------------------------------------------------------------------------
  reg  [1:0]  opcode;
  reg  [7:0]  tag;
  reg  [7:0]  address;
  reg  [63:0] write_data;
  reg  [1:0]  status;
  reg  [49:0] read_data;
  reg  [12:0] size;
  reg  [12:0] consumer;
  reg         request_toggle;
  wire        acknowledge_toggle;
  wire        is_read;
  wire        is_write;
  wire        core_register;
  wire        ring_empty;
  wire [12:0] size_value;
  wire        size_write;
  wire        size_accept;
  reg         ring_open;
  reg  [1:0]  core_status_held;
  reg  [49:0] core_data_held;

  assign is_read       = opcode == 2'd1;
  assign is_write      = opcode == 2'd2;
  assign core_register = address == 8'h00 || address == 8'h01 || address == 8'h02;
  assign ring_empty    = ring_producer == consumer;
  assign size_value    = write_data[12:0];

  // A RING_SIZE write is taken in its execute cycle, while the ring is
  // empty, and restarts the ring: both indices return to 0 with wrap bit 0
  // in the same edge that loads the size. No descriptor is sent in that
  // cycle, so the emptiness that the write sees is the one it applies to.
  assign size_write  = state == STATE_EXECUTE && is_write && address == 8'h10;
  assign size_accept = size_write && size_value != 13'd0 && size_value <= 13'd4096 && ring_empty;

  // An idle machine with nothing to pop changes no register of this group.
  wire packet_clock;

  pfu_clock_gate packet_gate (
    .clk         (clk_hub),
    .enable      (pop | (state != STATE_IDLE) | hub_rst),
    .test_enable (scan_en),
    .gated_clk   (packet_clock)
  );

  always @(posedge packet_clock) begin
    if (hub_rst) begin
      state    <= STATE_IDLE;
      size     <= 13'd4096;
      consumer <= 13'd0;
    end else begin
      case (state)

        STATE_IDLE: begin
          if (pop) begin
            state     <= STATE_EXECUTE;
            read_data <= 50'd0;
          end
        end

        // Decode and hub registers
        STATE_EXECUTE: begin
          state <= STATE_RESPOND;
          if (!is_read && !is_write) begin
            status <= STATUS_DECODE;
          end else if (core_register) begin
            if (hub_core_down) begin
              status <= STATUS_RESET;
            end else begin
              state <= STATE_START;
            end
          end else begin
            case (address)
              8'h10: begin
                if (is_read) begin
                  status    <= STATUS_OK;
                  read_data <= {37'd0, size};
                end else if (!size_accept) begin
                  status <= STATUS_REFUSED;
                end else begin
                  status   <= STATUS_OK;
                  size     <= size_value;
                  consumer <= 13'd0;
                end
              end
              8'h11: begin
                if (is_read) begin
                  status    <= STATUS_OK;
                  read_data <= {37'd0, ring_producer};
                end else begin
                  status <= STATUS_DECODE;
                end
              end
              8'h12: begin
                if (is_read) begin
                  status    <= STATUS_OK;
                  read_data <= {37'd0, consumer};
                end else if ({1'b0, write_data[11:0]} >= size) begin
                  status <= STATUS_REFUSED;
                end else begin
                  status   <= STATUS_OK;
                  consumer <= write_data[12:0];
                end
              end
              8'h13: begin
                if (is_read) begin
                  status    <= STATUS_OK;
                  read_data <= {45'd0, link_credits};
                end else begin
                  status <= STATUS_DECODE;
                end
              end
              default: begin
                status <= STATUS_DECODE;
              end
            endcase
          end
        end

        // Core register access, once the previous one is acknowledged
        STATE_START: begin
          if (hub_core_down) begin
            status <= STATUS_RESET;
            state  <= STATE_RESPOND;
          end else if (acknowledge_toggle == request_toggle) begin
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (hub_core_down) begin
            status <= STATUS_RESET;
            state  <= STATE_RESPOND;
          end else if (acknowledge_toggle == request_toggle) begin
            status    <= core_status_held;
            read_data <= is_read ? core_data_held : 50'd0;
            state     <= STATE_RESPOND;
          end
        end

        STATE_RESPOND: begin
          if (response_taken) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end

      endcase
    end
  end

  // Current packet
  always @(posedge packet_clock) begin
    if (pop) begin
      opcode     <= head[1:0];
      tag        <= head[9:2];
      address    <= head[17:10];
      write_data <= head[81:18];
    end
  end

  // ------------------------------------------------------------------------
  // Request toggle
  // ------------------------------------------------------------------------
  // The toggle and the packet fields it qualifies survive a hub reset, so
  // an access in flight completes in the core and is never repeated. Both
  // toggles return to zero while the core domain is in reset.
  always @(posedge clk_hub) begin
    if (hub_core_down) begin
      request_toggle <= 1'b0;
    end else if (state == STATE_START && acknowledge_toggle == request_toggle) begin
      request_toggle <= ~request_toggle;
    end
  end

  // ------------------------------------------------------------------------
  // Ring set-up
  // ------------------------------------------------------------------------
  // A hub reset forgets the driver's ring, so descriptors wait until a
  // RING_SIZE write has been taken after it. Responses are not held.
  always @(posedge clk_hub) begin
    if (hub_rst) begin
      ring_open <= 1'b0;
    end else if (size_accept) begin
      ring_open <= 1'b1;
    end
  end

  assign ring_restart     = size_accept;
  assign descriptor_hold  = !ring_open || size_write;
  assign ring_size        = size;
  assign ring_consumer    = consumer;
  assign response_valid   = state == STATE_RESPOND;
  assign response_address = address;
  assign response_data    = {14'd0, read_data, 40'd0, address, tag, 6'd0, status};

  // ========================================================================
  // Core side
  // ========================================================================
  wire        request_core;
  reg         request_seen;
  reg         core_busy;
  reg         core_valid;
  reg         acknowledge_core;
  reg         core_write;
  reg  [7:0]  core_address;
  reg  [63:0] core_write_data;

  pfu_sync #(.WIDTH(1)) request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_core)
  );

  pfu_sync #(.WIDTH(1)) acknowledge_sync (
    .clk   (clk_hub),
    .rst_n (rst_hub_n),
    .d     (acknowledge_core),
    .q     (acknowledge_toggle)
  );

  always @(posedge clk_core) begin
    if (core_rst) begin
      request_seen     <= 1'b0;
      core_busy        <= 1'b0;
      core_valid       <= 1'b0;
      acknowledge_core <= 1'b0;
    end else begin
      core_valid <= 1'b0;
      if (!core_busy && request_core != request_seen) begin
        request_seen <= request_core;
        core_busy    <= 1'b1;
        core_valid   <= 1'b1;
      end
      if (core_busy && cfg_done) begin
        core_busy        <= 1'b0;
        acknowledge_core <= ~acknowledge_core;
      end
    end
  end

  // Fields held in the hub while the toggle crosses
  // Both groups below keep their load conditions behind the gate. Reset
  // only opens the gate, so no hub field is sampled outside its window and
  // the held response stays stable while the acknowledge crosses.
  wire fields_clock;

  pfu_clock_gate fields_gate (
    .clk         (clk_core),
    .enable      ((!core_busy && request_core != request_seen) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (fields_clock)
  );

  always @(posedge fields_clock) begin
    if (!core_busy && request_core != request_seen) begin
      core_write      <= opcode == 2'd2;
      core_address    <= address;
      core_write_data <= write_data;
    end
  end

  // Response held in the core while the acknowledge crosses
  wire response_clock;

  pfu_clock_gate response_gate (
    .clk         (clk_core),
    .enable      ((core_busy & cfg_done) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always @(posedge response_clock) begin
    if (core_busy && cfg_done) begin
      core_status_held <= cfg_status;
      core_data_held   <= cfg_read_data[49:0];
    end
  end

  assign cfg_valid      = core_valid;
  assign cfg_write      = core_write;
  assign cfg_address    = core_address;
  assign cfg_write_data = core_write_data;

endmodule
