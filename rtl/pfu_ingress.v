// ==========================================================================
// pfu_ingress.v  Sampler port registers, duplicate merge and ready
// ==========================================================================

module pfu_ingress (
  input          clk_core,
  input          core_rst,
  input          rst_core_n,
  input          scan_en,
  input          accept_enable,
  input  [3:0]   sample_valid,
  input  [199:0] sample_tile,
  input  [3:0]   queue0_count,
  input  [3:0]   queue1_count,
  input  [3:0]   stage1_valid,
  input  [3:0]   stage2_valid,
  input  [3:0]   stage2_half,
  output reg     ready,
  output         advance,
  output         port_empty,
  output [3:0]   merged_valid,
  output [11:0]  merged_multiplicity,
  output [199:0] port_tile
);

  // ------------------------------------------------------------------------
  // Pipe advance
  // ------------------------------------------------------------------------

  // The port, H1 and H2 registers move together, and only when the whole H2
  // group fits into both queues. Pops are left out to keep the lane's late
  // pop off the clock-gate enables, which costs at most one cycle of stall.
  wire [3:0] stage2_half0;
  wire [3:0] stage2_half1;
  wire [2:0] stage2_count0;
  wire [2:0] stage2_count1;
  wire [2:0] stage1_count;

  assign stage2_half0  = stage2_valid & ~stage2_half;
  assign stage2_half1  = stage2_valid & stage2_half;
  assign stage2_count0 = {2'd0, stage2_half0[0]} + {2'd0, stage2_half0[1]} + {2'd0, stage2_half0[2]} + {2'd0, stage2_half0[3]};
  assign stage2_count1 = {2'd0, stage2_half1[0]} + {2'd0, stage2_half1[1]} + {2'd0, stage2_half1[2]} + {2'd0, stage2_half1[3]};
  assign stage1_count  = {2'd0, stage1_valid[0]} + {2'd0, stage1_valid[1]} + {2'd0, stage1_valid[2]} + {2'd0, stage1_valid[3]};

  wire [4:0] after_write0;
  wire [4:0] after_write1;

  assign after_write0 = {1'b0, queue0_count} + {2'd0, stage2_count0};
  assign after_write1 = {1'b0, queue1_count} + {2'd0, stage2_count1};
  assign advance      = (after_write0 <= 5'd8) & (after_write1 <= 5'd8);

  // ------------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------------

  // Ready for the next cycle promises that the pipe advances then, so an
  // accepted record always finds its port register free. The promise holds
  // if this cycle advances and each queue, after taking this H2 group, still
  // has room for every valid H1 record even if all of them land in it.
  wire [4:0] worst_case0;
  wire [4:0] worst_case1;
  wire       ready_next;

  assign worst_case0 = after_write0 + {2'd0, stage1_count};
  assign worst_case1 = after_write1 + {2'd0, stage1_count};
  assign ready_next  = accept_enable & ~core_rst & advance & (worst_case0 <= 5'd8) & (worst_case1 <= 5'd8);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      ready <= 1'b0;
    else
      ready <= ready_next;
  end

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------

  reg [3:0] port_valid;

  always @(posedge clk_core) begin
    if (core_rst)
      port_valid <= 4'd0;
    else if (advance)
      port_valid <= sample_valid & {4{ready}};
  end

  assign port_empty = ~|port_valid;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : port_register
      wire       port_clock;
      reg [49:0] tile;

      pfu_clock_gate gate (
        .clk         (clk_core),
        .enable      ((ready & sample_valid[port]) | core_rst),
        .test_enable (scan_en),
        .gated_clk   (port_clock)
      );

      always @(posedge port_clock) begin
        tile <= sample_tile[50*port +: 50];
      end

      assign port_tile[50*port +: 50] = tile;
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Same-cycle merge
  // ------------------------------------------------------------------------

  // A record equal to a lower port's record is dropped, and the lowest such
  // port counts every copy.
  wire match01;
  wire match02;
  wire match03;
  wire match12;
  wire match13;
  wire match23;

  assign match01 = port_valid[0] & port_valid[1] & (port_tile[49:0]    == port_tile[99:50]);
  assign match02 = port_valid[0] & port_valid[2] & (port_tile[49:0]    == port_tile[149:100]);
  assign match03 = port_valid[0] & port_valid[3] & (port_tile[49:0]    == port_tile[199:150]);
  assign match12 = port_valid[1] & port_valid[2] & (port_tile[99:50]   == port_tile[149:100]);
  assign match13 = port_valid[1] & port_valid[3] & (port_tile[99:50]   == port_tile[199:150]);
  assign match23 = port_valid[2] & port_valid[3] & (port_tile[149:100] == port_tile[199:150]);

  assign merged_valid[0] = port_valid[0];
  assign merged_valid[1] = port_valid[1] & ~match01;
  assign merged_valid[2] = port_valid[2] & ~match02 & ~match12;
  assign merged_valid[3] = port_valid[3] & ~match03 & ~match13 & ~match23;

  assign merged_multiplicity[2:0]  = 3'd1 + match01 + match02 + match03;
  assign merged_multiplicity[5:3]  = 3'd1 + match12 + match13;
  assign merged_multiplicity[8:6]  = 3'd1 + match23;
  assign merged_multiplicity[11:9] = 3'd1;

endmodule
