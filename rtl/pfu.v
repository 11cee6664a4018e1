// ==========================================================================
// pfu.v  Page-fault unit top level
// ==========================================================================

module pfu #(
  parameter RANKER_DEPTH = 24
) (
  input          clk_core,
  input          clk_hub,
  input          rst_core_n,
  input          rst_hub_n,

  input          smp0_valid,
  output         smp0_ready,
  input  [63:0]  smp0_record,
  input          smp1_valid,
  output         smp1_ready,
  input  [63:0]  smp1_record,
  input          smp2_valid,
  output         smp2_ready,
  input  [63:0]  smp2_record,
  input          smp3_valid,
  output         smp3_ready,
  input  [63:0]  smp3_record,

  output         hub_tx_valid,
  output         hub_tx_kind,
  output [11:0]  hub_tx_index,
  output [127:0] hub_tx_data,
  input          hub_tx_credit,
  input          hub_rx_valid,
  input  [127:0] hub_rx_data,
  output         hub_rx_credit,

  input          scan_en,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [8:0]   scan_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  wire core_rst;
  wire hub_rst;
  wire core_queue_rst;
  wire hub_queue_rst;
  wire hub_core_down;

  pfu_reset_ctrl reset_ctrl (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_hub        (clk_hub),
    .rst_hub_n      (rst_hub_n),
    .core_rst       (core_rst),
    .hub_rst        (hub_rst),
    .core_queue_rst (core_queue_rst),
    .hub_queue_rst  (hub_queue_rst),
    .hub_core_down  (hub_core_down)
  );

  // ------------------------------------------------------------------------
  // Ingress, hash and half queues
  // ------------------------------------------------------------------------
  wire        accept_enable;
  wire [49:0] hash_mult;
  wire        front_empty;
  wire        head0_valid;
  wire [49:0] head0_tile;
  wire [2:0]  head0_multiplicity;
  wire [7:0]  head0_set;
  wire        head0_pop;
  wire        head1_valid;
  wire [49:0] head1_tile;
  wire [2:0]  head1_multiplicity;
  wire [7:0]  head1_set;
  wire        head1_pop;

  pfu_front front (
    .clk_core           (clk_core),
    .core_rst           (core_rst),
    .rst_core_n         (rst_core_n),
    .scan_en            (scan_en),
    .smp0_valid         (smp0_valid),
    .smp1_valid         (smp1_valid),
    .smp2_valid         (smp2_valid),
    .smp3_valid         (smp3_valid),
    .smp0_ready         (smp0_ready),
    .smp1_ready         (smp1_ready),
    .smp2_ready         (smp2_ready),
    .smp3_ready         (smp3_ready),
    .smp0_record        (smp0_record),
    .smp1_record        (smp1_record),
    .smp2_record        (smp2_record),
    .smp3_record        (smp3_record),
    .accept_enable      (accept_enable),
    .hash_mult          (hash_mult),
    .head0_valid        (head0_valid),
    .head0_tile         (head0_tile),
    .head0_multiplicity (head0_multiplicity),
    .head0_set          (head0_set),
    .head0_pop          (head0_pop),
    .head1_valid        (head1_valid),
    .head1_tile         (head1_tile),
    .head1_multiplicity (head1_multiplicity),
    .head1_set          (head1_set),
    .head1_pop          (head1_pop),
    .front_empty        (front_empty)
  );

  // ------------------------------------------------------------------------
  // Fault table, walker and core registers
  // ------------------------------------------------------------------------
  wire [3:0]   handoff0_valid;
  wire [7:0]   handoff0_set;
  wire [247:0] handoff0_entry;
  wire [3:0]   handoff1_valid;
  wire [7:0]   handoff1_set;
  wire [247:0] handoff1_entry;
  wire [3:0]   buffer_count;
  wire [5:0]   ranker_count;
  wire         pass_close;
  wire         drain_busy;
  wire         cfg_valid;
  wire         cfg_write;
  wire [7:0]   cfg_address;
  wire [63:0]  cfg_write_data;
  wire         cfg_done;
  wire [1:0]   cfg_status;
  wire [63:0]  cfg_read_data;

  pfu_table #(
    .RANKER_DEPTH (RANKER_DEPTH)
  ) table_unit (
    .clk_core           (clk_core),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .accept_enable      (accept_enable),
    .hash_mult          (hash_mult),
    .front_empty        (front_empty),
    .head0_valid        (head0_valid),
    .head0_tile         (head0_tile),
    .head0_multiplicity (head0_multiplicity),
    .head0_set          (head0_set),
    .head0_pop          (head0_pop),
    .head1_valid        (head1_valid),
    .head1_tile         (head1_tile),
    .head1_multiplicity (head1_multiplicity),
    .head1_set          (head1_set),
    .head1_pop          (head1_pop),
    .handoff0_valid     (handoff0_valid),
    .handoff0_set       (handoff0_set),
    .handoff0_entry     (handoff0_entry),
    .handoff1_valid     (handoff1_valid),
    .handoff1_set       (handoff1_set),
    .handoff1_entry     (handoff1_entry),
    .buffer_count       (buffer_count),
    .ranker_count       (ranker_count),
    .pass_close         (pass_close),
    .drain_busy         (drain_busy),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_done           (cfg_done),
    .cfg_status         (cfg_status),
    .cfg_read_data      (cfg_read_data)
  );

  // ------------------------------------------------------------------------
  // Hand-off buffer, ranker and pass drain
  // ------------------------------------------------------------------------
  wire        desc_valid;
  wire [94:0] desc_data;
  wire        desc_last;
  wire        desc_ready;

  pfu_sorter #(
    .RANKER_DEPTH (RANKER_DEPTH)
  ) sorter (
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .handoff0_valid (handoff0_valid),
    .handoff0_set   (handoff0_set),
    .handoff0_entry (handoff0_entry),
    .handoff1_valid (handoff1_valid),
    .handoff1_set   (handoff1_set),
    .handoff1_entry (handoff1_entry),
    .buffer_count   (buffer_count),
    .ranker_count   (ranker_count),
    .pass_close     (pass_close),
    .drain_busy     (drain_busy),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_last      (desc_last),
    .desc_ready     (desc_ready)
  );

  // ------------------------------------------------------------------------
  // Descriptor queue and outbound link
  // ------------------------------------------------------------------------
  wire         response_valid;
  wire [127:0] response_data;
  wire [7:0]   response_address;
  wire         response_taken;
  wire [12:0]  ring_size;
  wire [12:0]  ring_consumer;
  wire [12:0]  ring_producer;
  wire [4:0]   link_credits;
  wire         ring_restart;
  wire         descriptor_hold;

  pfu_ring_writer ring_writer (
    .clk_core         (clk_core),
    .core_queue_rst   (core_queue_rst),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_last        (desc_last),
    .desc_ready       (desc_ready),
    .clk_hub          (clk_hub),
    .hub_queue_rst    (hub_queue_rst),
    .hub_rst          (hub_rst),
    .rst_hub_n        (rst_hub_n),
    .scan_en          (scan_en),
    .hub_tx_credit    (hub_tx_credit),
    .hub_tx_valid     (hub_tx_valid),
    .hub_tx_kind      (hub_tx_kind),
    .hub_tx_index     (hub_tx_index),
    .hub_tx_data      (hub_tx_data),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_address (response_address),
    .response_taken   (response_taken),
    .ring_size        (ring_size),
    .ring_consumer    (ring_consumer),
    .ring_producer    (ring_producer),
    .ring_restart     (ring_restart),
    .descriptor_hold  (descriptor_hold),
    .link_credits     (link_credits)
  );

  // ------------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------------
  pfu_config config_unit (
    .clk_hub          (clk_hub),
    .hub_rst          (hub_rst),
    .rst_hub_n        (rst_hub_n),
    .hub_core_down    (hub_core_down),
    .scan_en          (scan_en),
    .hub_rx_valid     (hub_rx_valid),
    .hub_rx_data      (hub_rx_data),
    .hub_rx_credit    (hub_rx_credit),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_address (response_address),
    .response_taken   (response_taken),
    .ring_size        (ring_size),
    .ring_consumer    (ring_consumer),
    .ring_producer    (ring_producer),
    .link_credits     (link_credits),
    .ring_restart     (ring_restart),
    .descriptor_hold  (descriptor_hold),
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_write_data   (cfg_write_data),
    .cfg_done         (cfg_done),
    .cfg_status       (cfg_status),
    .cfg_read_data    (cfg_read_data)
  );

  assign scan_out = 9'd0;

endmodule
