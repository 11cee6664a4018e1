// ==========================================================================
// pfu_reset_ctrl.v  Domain resets and cross-domain reset handshake
// ==========================================================================

module pfu_reset_ctrl (
  input  clk_core,
  input  rst_core_n,
  input  clk_hub,
  input  rst_hub_n,
  output core_rst,
  output hub_rst,
  output core_queue_rst,
  output hub_queue_rst,
  output hub_core_down
);

  // ------------------------------------------------------------------------
  // Pin synchronisers
  // ------------------------------------------------------------------------
  wire core_pin_rst;
  wire hub_pin_rst;

  pfu_reset_sync core_pin_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (core_pin_rst)
  );

  pfu_reset_sync hub_pin_sync (
    .clk   (clk_hub),
    .rst_n (rst_hub_n),
    .rst   (hub_pin_rst)
  );

  // ------------------------------------------------------------------------
  // Reset requests
  // ------------------------------------------------------------------------
  // A request is set by its own pin and held until the peer's acknowledge
  // returns, so a pulse of any length reaches the other domain.
  reg  core_request;
  reg  hub_request;
  wire core_acknowledge;
  wire hub_acknowledge;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_request <= 1'b1;
    end else if (core_pin_rst) begin
      core_request <= 1'b1;
    end else if (core_acknowledge) begin
      core_request <= 1'b0;
    end
  end

  always @(posedge clk_hub or negedge rst_hub_n) begin
    if (!rst_hub_n) begin
      hub_request <= 1'b1;
    end else if (hub_pin_rst) begin
      hub_request <= 1'b1;
    end else if (hub_acknowledge) begin
      hub_request <= 1'b0;
    end
  end

  assign core_rst = core_pin_rst | core_request;
  assign hub_rst  = hub_pin_rst | hub_request;

  // ------------------------------------------------------------------------
  // Peer views and acknowledges
  // ------------------------------------------------------------------------
  // The surviving domain sees the peer request only through two plain flops,
  // cleared by its own pin and never by the peer's. The acknowledge path
  // uses none of the stretched resets, so simultaneous resets always end.
  wire core_sees_hub;
  wire hub_sees_core;

  pfu_sync #(.WIDTH(1)) core_view_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (hub_request),
    .q     (core_sees_hub)
  );

  pfu_sync #(.WIDTH(1)) hub_view_sync (
    .clk   (clk_hub),
    .rst_n (rst_hub_n),
    .d     (core_request),
    .q     (hub_sees_core)
  );

  // The acknowledge leaves two cycles after the view, so the survivor's
  // queue pointers have been cleared and their jump to zero has passed the
  // requester's pointer synchroniser before the requester leaves reset.
  reg [1:0] core_hold;
  reg [1:0] hub_hold;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_hold <= 2'b00;
    end else begin
      core_hold <= {core_hold[0], core_sees_hub};
    end
  end

  always @(posedge clk_hub or negedge rst_hub_n) begin
    if (!rst_hub_n) begin
      hub_hold <= 2'b00;
    end else begin
      hub_hold <= {hub_hold[0], hub_sees_core};
    end
  end

  pfu_sync #(.WIDTH(1)) core_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (hub_hold[1]),
    .q     (core_acknowledge)
  );

  pfu_sync #(.WIDTH(1)) hub_acknowledge_sync (
    .clk   (clk_hub),
    .rst_n (rst_hub_n),
    .d     (core_hold[1]),
    .q     (hub_acknowledge)
  );

  // ------------------------------------------------------------------------
  // Queue resets
  // ------------------------------------------------------------------------
  // A domain clears its own queue pointers two cycles after its reset
  // starts. The request, set at the pin, then reaches the peer first, and
  // the peer stops reading the pointers before they jump to zero.
  reg [1:0] core_rst_delay;
  reg [1:0] hub_rst_delay;

  always @(posedge clk_core) begin
    core_rst_delay <= {core_rst_delay[0], core_rst};
  end

  always @(posedge clk_hub) begin
    hub_rst_delay <= {hub_rst_delay[0], hub_rst};
  end

  assign core_queue_rst = core_rst_delay[1] | core_sees_hub;
  assign hub_queue_rst  = hub_rst_delay[1] | hub_sees_core;
  assign hub_core_down  = hub_sees_core;

endmodule
