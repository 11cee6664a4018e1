// ==========================================================================
// pfu_core_regs.v  Core domain registers and config target
// ==========================================================================

module pfu_core_regs (
  input         clk,
  input         core_rst,

  input         cfg_valid,
  input         cfg_write,
  input  [7:0]  cfg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0] cfg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output        cfg_done,
  output [1:0]  cfg_status,
  output [63:0] cfg_read_data,

  input  [1:0]  count_saturated,
  output        enable,
  output [49:0] hash_mult,

  output        config_request,
  input         config_apply,
  input         config_finish
);

  // ------------------------------------------------------------------------
  // Addresses and status codes
  // ------------------------------------------------------------------------

  localparam [7:0] ADDRESS_CTRL      = 8'h00;
  localparam [7:0] ADDRESS_STATUS    = 8'h01;
  localparam [7:0] ADDRESS_HASH_MULT = 8'h02;

  localparam [1:0] STATUS_OK      = 2'd0;
  localparam [1:0] STATUS_REFUSED = 2'd1;
  localparam [1:0] STATUS_DECODE  = 2'd3;

  localparam [48:0] HASH_MULT_RESET = 49'h13C6EF372FE94;

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  reg        enable_q;
  reg        saturated_q;
  reg [48:0] hash_q;
  reg [48:0] hash_next;
  reg        hash_write;
  reg        done_q;
  reg [1:0]  status_q;
  reg [63:0] read_data_q;

  // ------------------------------------------------------------------------
  // Access decode
  // ------------------------------------------------------------------------

  wire is_ctrl   = (cfg_address == ADDRESS_CTRL);
  wire is_status = (cfg_address == ADDRESS_STATUS);
  wire is_hash   = (cfg_address == ADDRESS_HASH_MULT);
  wire known     = is_ctrl | is_status | is_hash;

  wire invalidate    = cfg_write_data[1];
  wire ctrl_sweep    = cfg_valid & cfg_write & is_ctrl & invalidate;
  wire ctrl_refused  = enable_q | cfg_write_data[0];
  wire hash_refused  = enable_q;
  wire start_sweep   = (ctrl_sweep & ~ctrl_refused) | (cfg_valid & cfg_write & is_hash & ~hash_refused);

  // STATUS bit 1 is reserved for the dropped-record flag and reads as zero.
  wire [63:0] read_value = is_ctrl   ? {63'd0, enable_q} :
                           is_status ? {62'd0, 1'b0, saturated_q} :
                           is_hash   ? {14'd0, hash_q, 1'b1} :
                                       64'd0;

  always @(posedge clk) begin
    if (core_rst) begin
      enable_q    <= 1'b0;
      saturated_q <= 1'b0;
      hash_q      <= HASH_MULT_RESET;
      hash_next   <= HASH_MULT_RESET;
      hash_write  <= 1'b0;
      done_q      <= 1'b0;
      status_q    <= STATUS_OK;
      read_data_q <= 64'd0;
    end else begin
      done_q <= 1'b0;

      // Saturation wins over a clear in the same cycle
      if (|count_saturated) begin
        saturated_q <= 1'b1;
      end else if (cfg_valid && cfg_write && is_status && cfg_write_data[0]) begin
        saturated_q <= 1'b0;
      end

      if (cfg_valid) begin
        read_data_q <= 64'd0;
        if (!known) begin
          done_q   <= 1'b1;
          status_q <= STATUS_DECODE;
        end else if (!cfg_write) begin
          done_q      <= 1'b1;
          status_q    <= STATUS_OK;
          read_data_q <= read_value;
        end else if (is_ctrl) begin
          if (ctrl_sweep && ctrl_refused) begin
            done_q   <= 1'b1;
            status_q <= STATUS_REFUSED;
          end else if (!ctrl_sweep) begin
            done_q   <= 1'b1;
            status_q <= STATUS_OK;
            enable_q <= cfg_write_data[0];
          end
        end else if (is_hash) begin
          if (hash_refused) begin
            done_q   <= 1'b1;
            status_q <= STATUS_REFUSED;
          end else begin
            hash_next  <= cfg_write_data[49:1];
            hash_write <= 1'b1;
          end
        end else begin
          done_q   <= 1'b1;
          status_q <= STATUS_OK;
        end
      end

      // Sweep requests answer when the sweep ends
      if (config_apply && hash_write) begin
        hash_q     <= hash_next;
        hash_write <= 1'b0;
      end
      if (config_finish) begin
        done_q   <= 1'b1;
        status_q <= STATUS_OK;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign cfg_done       = done_q;
  assign cfg_status     = status_q;
  assign cfg_read_data  = read_data_q;
  assign enable         = enable_q;
  assign hash_mult      = {hash_q, 1'b1};
  assign config_request = start_sweep;

endmodule
