// ==========================================================================
// pfu_tb.sv  Self-checking top-level testbench of pfu
// ==========================================================================

`timescale 1ns/1ps

module pfu_tb;

`include "tb/pfu_tb_data.svh"

  localparam logic [49:0] MASK50       = {50{1'b1}};
  localparam int          HUB_BUFFER   = 16;
  localparam int          CREDIT_LAG   = 6;
  localparam int          RING_LAG     = 8;
  localparam int          FILLERS      = 160;
  localparam int          RANKER_MAX   = 48;

  // In the slowest pass the ranker is within four of full, so one visit is in
  // flight at a time and holds its claim for four core cycles, over 256 sets
  // of both halves. Quiet covers two passes, because a tile written just
  // behind a cursor is reported only by the pass after the next.
  localparam int          SETS         = 256;
  localparam int          VISIT_CORE   = 4;
  localparam int          PASS_CORE    = 2 * SETS * VISIT_CORE + 2 * RANKER_MAX + 8;
  localparam int          QUIET_CORE   = 2 * PASS_CORE;
  localparam int          QUIET_HUB    = 32;
  localparam int          LIMIT_CORE   = 100000;

  localparam logic [1:0]  OP_READ      = 2'd1;
  localparam logic [1:0]  OP_WRITE     = 2'd2;
  localparam logic [1:0]  ST_OK        = 2'd0;
  localparam logic [1:0]  ST_REFUSED   = 2'd1;
  localparam logic [1:0]  ST_RESET     = 2'd2;
  localparam logic [1:0]  ST_DECODE    = 2'd3;

  localparam logic [7:0]  A_CTRL       = 8'h00;
  localparam logic [7:0]  A_STATUS     = 8'h01;
  localparam logic [7:0]  A_HASH_MULT  = 8'h02;
  localparam logic [7:0]  A_RING_SIZE  = 8'h10;
  localparam logic [7:0]  A_PRODUCER   = 8'h11;
  localparam logic [7:0]  A_CONSUMER   = 8'h12;
  localparam logic [7:0]  A_CREDITS    = 8'h13;

  // ------------------------------------------------------------------------
  // Clocks, pins and the block
  // ------------------------------------------------------------------------

  real         core_period;
  real         hub_period;
  logic        clk_core;
  logic        clk_hub;
  logic        rst_core_n;
  logic        rst_hub_n;
  logic [3:0]  smp_valid;
  logic [63:0] smp_record [4];
  wire  [3:0]  smp_ready;
  wire         hub_tx_valid;
  wire         hub_tx_kind;
  wire  [11:0] hub_tx_index;
  wire  [127:0] hub_tx_data;
  logic        hub_tx_credit;
  logic        hub_rx_valid;
  logic [127:0] hub_rx_data;
  wire         hub_rx_credit;
  wire  [8:0]  scan_out;

  pfu dut (
    .clk_core      (clk_core),
    .clk_hub       (clk_hub),
    .rst_core_n    (rst_core_n),
    .rst_hub_n     (rst_hub_n),
    .smp0_valid    (smp_valid[0]),
    .smp0_ready    (smp_ready[0]),
    .smp0_record   (smp_record[0]),
    .smp1_valid    (smp_valid[1]),
    .smp1_ready    (smp_ready[1]),
    .smp1_record   (smp_record[1]),
    .smp2_valid    (smp_valid[2]),
    .smp2_ready    (smp_ready[2]),
    .smp2_record   (smp_record[2]),
    .smp3_valid    (smp_valid[3]),
    .smp3_ready    (smp_ready[3]),
    .smp3_record   (smp_record[3]),
    .hub_tx_valid  (hub_tx_valid),
    .hub_tx_kind   (hub_tx_kind),
    .hub_tx_index  (hub_tx_index),
    .hub_tx_data   (hub_tx_data),
    .hub_tx_credit (hub_tx_credit),
    .hub_rx_valid  (hub_rx_valid),
    .hub_rx_data   (hub_rx_data),
    .hub_rx_credit (hub_rx_credit),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  initial begin
    core_period = 1.176;
    hub_period = 1.0;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The hub clock starts off a core edge and drifts against it.
  initial begin
    clk_hub = 1'b0;
    #0.377;
    forever #(hub_period / 2.0) clk_hub = ~clk_hub;
  end

  // ------------------------------------------------------------------------
  // Failure, counters, random numbers
  // ------------------------------------------------------------------------

  string  test_name;
  bit     failed;
  longint core_cycle;
  longint hub_cycle;
  logic [63:0] rng_state;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (time %0.3f ns)", test_name, reason, $realtime);
      $finish;
    end
    // hold the caller so that nothing prints after the failure
    #1;
  endtask

  function automatic logic [63:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic logic [49:0] rnd50();
    logic [63:0] bits;
    bits = rnd();
    return bits[49:0];
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + int'(rnd() % 64'(high - low + 1));
  endfunction

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_hub) hub_cycle <= hub_cycle + 1;

  // ------------------------------------------------------------------------
  // Hash and tiles
  // ------------------------------------------------------------------------

  function automatic logic [8:0] place_of(input logic [49:0] tile, input logic [49:0] mult);
    logic [63:0] product;
    product = {14'd0, tile} * {14'd0, (mult | 50'd1)};
    return product[49:41];
  endfunction

  function automatic logic [49:0] tile_for(input bit half, input logic [7:0] set_index,
                                            input longint serial, input logic [49:0] inverse);
    logic [63:0] product;
    product = {14'd0, half, set_index, serial[40:0]} * {14'd0, inverse};
    return product[49:0];
  endfunction

  // Every Booth digit above the lowest selects two times the tile, negated on
  // odd digits in the first and on even digits in the second.
  localparam logic [49:0] HASH_MULT_TWO_ODD  = 50'h1999999999999;
  localparam logic [49:0] HASH_MULT_TWO_EVEN = 50'h2666666666667;

  // Newton steps modulo 2^50, each doubling the correct low bits from three
  function automatic logic [49:0] inverse_of(input logic [49:0] mult);
    logic [49:0] inverse;
    inverse = mult;
    repeat (5)
      inverse = inverse * (50'd2 - mult * inverse);
    return inverse;
  endfunction

  // ------------------------------------------------------------------------
  // Scoreboard of faults
  // ------------------------------------------------------------------------

  int          faults     [logic [49:0]];
  int          reported   [logic [49:0]];
  int          lower_base [logic [49:0]];
  int          reports    [logic [49:0]];
  bit          directed   [logic [49:0]];
  logic [10:0] last_place [logic [49:0]];
  logic [8:0]  tile_home  [logic [49:0]];
  logic [49:0] tile_mult  [logic [49:0]];
  logic [49:0] old_tile_mult [logic [49:0]];
  int          home_tiles [logic [8:0]];
  bit          home_lossy [logic [8:0]];

  int          old_faults   [logic [49:0]];
  int          old_reported [logic [49:0]];
  real         old_epoch_until;

  int          sweep_faults [logic [49:0]];
  int          sweep_reported [logic [49:0]];

  logic [49:0] cur_mult;
  logic [49:0] old_mult;
  bit          old_mult_allowed;
  bit          new_mult_pass_done;

  longint      records_total;
  longint      window_records;
  longint      window_first;
  longint      window_last;
  bit          window_open;
  longint      not_ready_cycles;

  task automatic note_fault(input logic [49:0] tile);
    logic [8:0] home;
    if (!faults.exists(tile)) begin
      faults[tile] = 0;
      reported[tile] = 0;
      lower_base[tile] = 0;
      reports[tile] = 0;
    end
    faults[tile] = faults[tile] + 1;
    tile_mult[tile] = cur_mult;
    home = place_of(tile, cur_mult);
    if (!tile_home.exists(tile) || tile_home[tile] != home) begin
      tile_home[tile] = home;
      if (!home_tiles.exists(home))
        home_tiles[home] = 0;
      home_tiles[home] = home_tiles[home] + 1;
      if (home_tiles[home] > 4)
        home_lossy[home] = 1'b1;
    end
  endtask

  // Counts still in the table may be lost by a sweep or a hub reset.
  task automatic lose_unreported();
    foreach (faults[tile])
      lower_base[tile] = faults[tile];
  endtask

  task automatic forget_homes();
    home_tiles.delete();
    home_lossy.delete();
    tile_home.delete();
  endtask

  task automatic new_core_epoch();
    old_faults = faults;
    old_reported = reported;
    old_tile_mult = tile_mult;
    tile_mult.delete();
    faults.delete();
    reported.delete();
    lower_base.delete();
    reports.delete();
    last_place.delete();
    forget_homes();
  endtask

  // ------------------------------------------------------------------------
  // Sampler ports
  // ------------------------------------------------------------------------

  typedef struct {
    logic [3:0]  valid;
    logic [63:0] record [4];
  } group_t;

  group_t groups_q [$];
  bit     group_driven;

  task automatic push_group(input logic [3:0] valid, input logic [63:0] r0, input logic [63:0] r1,
                            input logic [63:0] r2, input logic [63:0] r3);
    group_t item;
    item.valid = valid;
    item.record[0] = r0;
    item.record[1] = r1;
    item.record[2] = r2;
    item.record[3] = r3;
    groups_q.push_back(item);
  endtask

  task automatic push_idle(input int cycles);
    repeat (cycles) push_group(4'h0, 64'd0, 64'd0, 64'd0, 64'd0);
  endtask

  always @(negedge clk_core) begin
    if (groups_q.size() > 0) begin
      smp_valid <= groups_q[0].valid;
      for (int port = 0; port < 4; port++)
        smp_record[port] <= groups_q[0].record[port];
      group_driven <= 1'b1;
    end else begin
      smp_valid <= 4'h0;
      group_driven <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (!failed && core_cycle > 2) begin
      if (smp_ready != 4'h0 && smp_ready != 4'hF)
        fail($sformatf("sampler ready differs between ports (%b)", smp_ready));
      if (!rst_core_n && (smp_valid & smp_ready) != 4'h0)
        fail("sampler transfer while rst_core_n is low");
      if (group_driven && groups_q.size() > 0) begin
        if (smp_valid == 4'h0) begin
          void'(groups_q.pop_front());
        end else if (smp_ready[0]) begin
          for (int port = 0; port < 4; port++) begin
            if (smp_valid[port]) begin
              note_fault(smp_record[port][49:0]);
              if ($test$plusargs("trace"))
                $display("accept %0t port %0d tile %h group %b", $realtime, port, smp_record[port][49:0], smp_valid);
              records_total = records_total + 1;
              if (window_open)
                window_records = window_records + 1;
            end
          end
          if (window_open) begin
            if (window_first < 0) begin
              window_first = core_cycle;
              window_records = 0;
            end
            window_last = core_cycle;
          end
          void'(groups_q.pop_front());
        end else begin
          not_ready_cycles = not_ready_cycles + 1;
        end
      end
    end
  end

  task automatic wait_groups();
    while (groups_q.size() > 0)
      @(posedge clk_core);
  endtask

  // ------------------------------------------------------------------------
  // Hub model: credits and configuration packets
  // ------------------------------------------------------------------------

  typedef struct {
    logic [1:0]  op;
    logic [7:0]  address;
    logic [63:0] data;
    logic [7:0]  tag;
    logic [3:0]  allowed;
    bit          check_data;
    logic [63:0] expected;
    int          id;
    bit          no_response;
  } request_t;

  request_t    send_q [$];
  request_t    outstanding [$];
  int          next_id;
  logic [7:0]  next_tag;
  bit          done_flag   [int];
  logic [1:0]  done_status [int];
  logic [63:0] done_data   [int];

  bit          link_up;
  int          rx_credits;
  int          rx_credit_run;
  int          rx_credits_since_reset;
  bit          rx_packet_since_reset;
  longint      return_due [$];
  bit          credit_hold;
  int          credit_pulses;
  int          credit_delay_min;
  int          credit_delay_max;
  longint      granted_total;
  longint      flits_total;
  longint      granted_at [64];
  longint      hub_reset_release_cycle;
  bit          stray_pending;
  bit          reset_noise;

  bit           pass_open;
  bit           after_hub_reset;
  bit           expect_pass_zero;
  int           pass_number;
  bit           pass_seen;
  int           pass_rank;
  int           pass_size;
  logic [15:0]  pass_priority;
  logic [10:0]  pass_last_place;
  bit           pass_old_mult;
  bit           pass_new_mult;
  longint       pass_first_cycle;
  longint       pass_last_cycle;
  bit           pass_clean;
  int           unjustified_idle;
  logic [49:0]  pass_tiles [$];
  longint       descriptors_total;
  longint       last_descriptor_cycle;
  longint       last_descriptor_core;
  int           figure_pass_size;
  int           largest_pass;
  int           figure_pass_cycles;
  bit           measure_passes;
  longint       timestamp_origin;
  bit           timestamp_known;


  // bench view of the ring
  int          ring_size;
  logic [12:0] producer;
  logic [12:0] consumer_sent;
  logic [12:0] consumer_acked;
  longint      consumer_acked_cycle;
  bit          ring_auto;
  bit          ring_eager;
  bit          consumer_write_busy;

  // The driver's ring outlives a hub reset, which returns RING_SIZE to
  // 4096. Descriptors wait until the driver has written its size again.
  int          driver_ring_size;
  bit          ring_unset;

  function automatic int ring_used(input logic [12:0] prod, input logic [12:0] cons, input int size);
    if (prod[12] == cons[12])
      return int'(prod[11:0]) - int'(cons[11:0]);
    return size - int'(cons[11:0]) + int'(prod[11:0]);
  endfunction

  task automatic cfg_post(input logic [1:0] op, input logic [7:0] address, input logic [63:0] data,
                          input logic [3:0] allowed, input bit check_data, input logic [63:0] expected,
                          output int id);
    request_t item;
    item.op = op;
    item.address = address;
    item.data = data;
    item.tag = next_tag;
    item.allowed = allowed;
    item.check_data = check_data;
    item.expected = expected;
    item.id = next_id;
    item.no_response = 1'b0;
    next_tag = next_tag + 8'd1;
    id = next_id;
    next_id = next_id + 1;
    send_q.push_back(item);
  endtask

  task automatic cfg_wait(input int id, output logic [1:0] status, output logic [63:0] data);
    while (!done_flag.exists(id))
      @(posedge clk_hub);
    status = done_status[id];
    data = done_data[id];
  endtask

  task automatic cfg(input logic [1:0] op, input logic [7:0] address, input logic [63:0] data,
                     input logic [3:0] allowed, input bit check_data, input logic [63:0] expected,
                     output logic [1:0] status, output logic [63:0] read_data);
    int id;
    cfg_post(op, address, data, allowed, check_data, expected, id);
    cfg_wait(id, status, read_data);
  endtask

  task automatic cfg_expect(input logic [1:0] op, input logic [7:0] address, input logic [63:0] data,
                            input logic [1:0] status_expected);
    logic [1:0]  status;
    logic [63:0] read_data;
    cfg(op, address, data, 4'b1 << status_expected, 1'b0, 64'd0, status, read_data);
  endtask

  task automatic cfg_read_expect(input logic [7:0] address, input logic [63:0] expected);
    logic [1:0]  status;
    logic [63:0] read_data;
    cfg(OP_READ, address, 64'd0, 4'b0001, 1'b1, expected, status, read_data);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [63:0] read_data);
    logic [1:0] status;
    cfg(OP_READ, address, 64'd0, 4'b0001, 1'b0, 64'd0, status, read_data);
  endtask

  task automatic set_enable(input bit enable);
    cfg_expect(OP_WRITE, A_CTRL, {63'd0, enable}, ST_OK);
  endtask

  // drive credits and packets between hub edges
  always @(negedge clk_hub) begin
    hub_tx_credit <= 1'b0;
    hub_rx_valid <= 1'b0;
    hub_rx_data <= 128'd0;
    if (!rst_hub_n && reset_noise) begin
      // ignored while the hub domain is in reset
      hub_tx_credit <= 1'b1;
      hub_rx_valid <= 1'b1;
      hub_rx_data <= {64'd0, 40'd0, A_CTRL, 8'hED, 6'd0, OP_READ};
    end else if (stray_pending) begin
      hub_rx_valid <= 1'b1;
      hub_rx_data <= {64'd0, 40'd0, A_CTRL, 8'hEE, 6'd0, OP_READ};
      stray_pending <= 1'b0;
    end else if (link_up && rst_hub_n) begin
      if ((!credit_hold || credit_pulses > 0) && return_due.size() > 0 && return_due[0] <= hub_cycle) begin
        hub_tx_credit <= 1'b1;
        void'(return_due.pop_front());
        if (credit_hold)
          credit_pulses = credit_pulses - 1;
      end
      if (send_q.size() > 0 && rx_credits > 0 && rx_credits_since_reset >= 4) begin
        request_t item;
        item = send_q.pop_front();
        hub_rx_valid <= 1'b1;
        hub_rx_data <= {item.data, 40'd0, item.address, item.tag, 6'd0, item.op};
        rx_credits = rx_credits - 1;
        rx_packet_since_reset = 1'b1;
        if (item.address == A_CONSUMER && item.op == OP_WRITE && int'(item.data[11:0]) < ring_size)
          consumer_sent = item.data[12:0];
        outstanding.push_back(item);
      end
    end
  end

  // hub reset of the link end
  always @(negedge rst_hub_n) begin
    link_up = 1'b0;
    rx_credits = 0;
    rx_credit_run = 0;
    rx_credits_since_reset = 0;
    rx_packet_since_reset = 1'b0;
    return_due.delete();
    outstanding.delete();
    granted_total = 0;
    flits_total = 0;
    for (int index = 0; index < 64; index++)
      granted_at[index] = 0;
    ring_size = 4096;
    ring_unset = 1'b1;
    producer = 13'd0;
    consumer_sent = 13'd0;
    consumer_acked = 13'd0;
    consumer_write_busy = 1'b0;
    pass_open = 1'b0;
    after_hub_reset = 1'b1;
    timestamp_known = 1'b0;

    // The driver drops its queued RING_CONSUMER writes, since they point into
    // the ring as it stood before the reset and would leave the new one not
    // empty for its RING_SIZE write.
    for (int index = send_q.size() - 1; index >= 0; index--)
      if (send_q[index].address == A_CONSUMER && send_q[index].op == OP_WRITE)
        send_q.delete(index);
  end

  always @(posedge rst_hub_n)
    hub_reset_release_cycle = hub_cycle;

  // ------------------------------------------------------------------------
  // Outbound flits
  // ------------------------------------------------------------------------

  task automatic close_pass();
    if (pass_open && measure_passes && pass_clean && pass_size >= 2 && pass_size > figure_pass_size) begin
      figure_pass_size = pass_size;
      figure_pass_cycles = int'(pass_last_cycle - pass_first_cycle + 1);
    end
    if (pass_open && old_mult_allowed && pass_new_mult && !pass_old_mult)
      new_mult_pass_done = 1'b1;
    pass_open = 1'b0;
  endtask

  task automatic check_response(input logic [127:0] data, input logic [11:0] index);
    request_t item;
    logic [1:0] status;
    if (outstanding.size() == 0) begin
      fail($sformatf("response with no request outstanding (tag %0h)", data[15:8]));
      return;
    end
    item = outstanding.pop_front();
    status = data[1:0];
    if (data[15:8] != item.tag)
      fail($sformatf("response tag %0h, expected %0h", data[15:8], item.tag));
    if (data[23:16] != item.address || index != {4'h0, item.address})
      fail($sformatf("response address %0h index %0h, expected %0h", data[23:16], index, item.address));
    if (data[63:24] != 40'd0 || data[7:2] != 6'd0)
      fail($sformatf("response reserved bits not zero (%h)", data));
    if (!item.allowed[status])
      fail($sformatf("response status %0d to op %0d address %0h data %0h, allowed %b",
                     status, item.op, item.address, item.data, item.allowed));
    if ((status != ST_OK || item.op != OP_READ) && data[127:64] != 64'd0)
      fail($sformatf("response data %0h not zero for status %0d op %0d", data[127:64], status, item.op));
    if (status == ST_OK && item.op == OP_READ && item.check_data && data[127:64] != item.expected)
      fail($sformatf("read of %0h returned %0h, expected %0h", item.address, data[127:64], item.expected));
    if (item.address == A_CONSUMER && item.op == OP_WRITE) begin
      consumer_write_busy = 1'b0;
      if (status != ST_OK)
        consumer_sent = consumer_acked;
      if (status == ST_OK) begin
        consumer_acked = item.data[12:0];
        consumer_acked_cycle = hub_cycle;
      end
    end
    // An accepted RING_SIZE restarts the ring at index 0. No descriptor may
    // leave between its execute cycle and its response, so the driver has
    // read every descriptor on the link before it.
    if (item.address == A_RING_SIZE && item.op == OP_WRITE && status == ST_OK) begin
      if (producer != consumer_sent)
        fail($sformatf("RING_SIZE %0d taken with %0d descriptors unread (producer %0h consumer %0h)",
                       item.data[12:0], ring_used(producer, consumer_sent, ring_size), producer, consumer_sent));
      ring_size = int'(item.data[12:0]);
      driver_ring_size = ring_size;
      ring_unset = 1'b0;
      producer = 13'd0;
      consumer_sent = 13'd0;
      consumer_acked = 13'd0;
      consumer_acked_cycle = hub_cycle;
    end
    done_status[item.id] = status;
    done_data[item.id] = data[127:64];
    done_flag[item.id] = 1'b1;
  endtask

  function automatic bit mult_matches(input logic [49:0] tile, input logic [8:0] where, input logic [49:0] mult);
    return place_of(tile, mult) == where;
  endfunction

  task automatic check_descriptor(input logic [127:0] data, input logic [11:0] index);
    logic [49:0] tile;
    logic [11:0] count;
    logic [8:0]  where;
    logic [1:0]  way;
    int          pass;
    int          rank;
    logic [15:0] rank_key;
    logic [31:0] stamp;
    bit          old_epoch;
    bit          match_new;
    bit          match_old;
    bit          staged_before;
    longint      since;

    tile = data[49:0];
    count = data[61:50];
    where = {data[62], data[70:63]};
    way = data[72:71];
    pass = int'(data[88:73]);
    rank = int'(data[94:89]);
    stamp = data[127:96];
    rank_key = {tile[49:46], count};
    descriptors_total = descriptors_total + 1;
    if ($test$plusargs("trace")) $display("desc %0t tile %h count %0d half %0d set %h way %0d pass %0d rank %0d idx %0d", $realtime, tile, count, where[8], where[7:0], way, pass, rank, index);

    // ring position and phase
    if (ring_unset)
      fail($sformatf("descriptor at ring index %0d sent after a hub reset before a RING_SIZE write was taken",
                     index));
    if (int'(index) >= driver_ring_size)
      fail($sformatf("descriptor at ring index %0d, outside the driver's ring of %0d entries",
                     index, driver_ring_size));
    if (index != producer[11:0] || data[95] != producer[12])
      fail($sformatf("descriptor ring index %0d phase %0d, expected %0d phase %0d",
                     index, data[95], producer[11:0], producer[12]));
    if (ring_used(producer, consumer_sent, ring_size) >= ring_size)
      fail($sformatf("descriptor sent with the ring full (producer %0h consumer %0h size %0d)",
                     producer, consumer_sent, ring_size));
    if (int'(producer[11:0]) + 1 >= ring_size)
      producer = {~producer[12], 12'd0};
    else
      producer = producer + 13'd1;

    // timestamp against the bench's hub cycles
    since = hub_cycle - hub_reset_release_cycle;
    if (longint'(stamp) > since + 2)
      fail($sformatf("timestamp %0d ahead of %0d hub cycles since reset", stamp, since));
    if (timestamp_known && longint'(stamp) - (hub_cycle - timestamp_origin) != 0)
      fail($sformatf("timestamp %0d does not advance with the hub clock (expected %0d)",
                     stamp, hub_cycle - timestamp_origin));
    timestamp_origin = hub_cycle - longint'(stamp);
    timestamp_known = 1'b1;

    // fields
    if (count == 12'd0)
      fail($sformatf("descriptor of tile %0h with count 0", tile));
    old_epoch = $realtime < old_epoch_until;
    match_new = mult_matches(tile, where, cur_mult);
    match_old = old_mult_allowed && mult_matches(tile, where, old_mult);

    // place under the multiplier of the tile's last accepted fault
    if (old_epoch) begin
      if (old_tile_mult.exists(tile) && !mult_matches(tile, where, old_tile_mult[tile]))
        fail($sformatf("descriptor tile %0h at half %0d set %0h, its multiplier %0h places it at %0h",
                       tile, where[8], where[7:0], old_tile_mult[tile], place_of(tile, old_tile_mult[tile])));
    end else if (tile_mult.exists(tile)) begin
      // a tile staged before a multiplier change is reported once at its old place
      staged_before = old_mult_allowed && !new_mult_pass_done && sweep_faults.exists(tile) && match_old;
      if (!mult_matches(tile, where, tile_mult[tile]) && !staged_before)
        fail($sformatf("descriptor tile %0h at half %0d set %0h, its multiplier %0h places it at %0h",
                       tile, where[8], where[7:0], tile_mult[tile], place_of(tile, tile_mult[tile])));
    end
    if (old_mult_allowed && new_mult_pass_done && !match_new)
      fail($sformatf("descriptor tile %0h placed by the old multiplier after a new pass", tile));

    // pass, rank, order
    if (old_epoch) begin
      // sent before the core reset reached the hub side
    end else if (pass_open && pass == pass_number && !expect_pass_zero) begin
      if (rank != pass_rank + 1)
        fail($sformatf("pass %0d rank %0d follows rank %0d", pass, rank, pass_rank));
      if (rank_key > pass_priority)
        fail($sformatf("pass %0d rank %0d priority %0h above the previous %0h", pass, rank, rank_key, pass_priority));
      if (rank_key == pass_priority && where == pass_last_place[10:2] && way <= pass_last_place[1:0])
        fail($sformatf("pass %0d equal priorities of set %0h out of way order", pass, where));
      foreach (pass_tiles[index_tile])
        if (pass_tiles[index_tile] == tile)
          fail($sformatf("tile %0h twice in pass %0d", tile, pass));
      if (unjustified_idle > 0)
        fail($sformatf("pass %0d idle for %0d hub cycles with credits and ring space", pass, unjustified_idle));
      if (hub_cycle - pass_last_cycle > 1)
        pass_clean = 1'b0;
      pass_rank = rank;
      pass_size = pass_size + 1;
    end else begin
      if (expect_pass_zero) begin
        if (pass != 0 || rank != 0)
          fail($sformatf("first descriptor after a core reset is pass %0d rank %0d", pass, rank));
        expect_pass_zero = 1'b0;
      end else if (pass_seen) begin
        if (after_hub_reset && pass < pass_number)
          fail($sformatf("pass %0d after a hub reset follows pass %0d", pass, pass_number));
        if (!after_hub_reset && pass != pass_number + 1)
          fail($sformatf("pass %0d follows pass %0d", pass, pass_number));
      end
      if (rank != 0 && !after_hub_reset)
        fail($sformatf("pass %0d starts at rank %0d", pass, rank));
      close_pass();
      pass_open = 1'b1;
      pass_seen = 1'b1;
      pass_number = pass;
      pass_rank = rank;
      pass_size = 1;
      pass_first_cycle = hub_cycle;
      pass_clean = 1'b1;
      pass_old_mult = 1'b0;
      pass_new_mult = 1'b0;
      pass_tiles.delete();
      after_hub_reset = 1'b0;
    end
    if (rank >= RANKER_MAX)
      fail($sformatf("rank %0d beyond the largest ranker", rank));
    if (old_mult_allowed) begin
      if (match_old && !match_new) pass_old_mult = 1'b1;
      if (match_new && !match_old) pass_new_mult = 1'b1;
      if (pass_old_mult && pass_new_mult)
        fail($sformatf("pass %0d mixes old and new multipliers", pass));
    end
    pass_tiles.push_back(tile);
    if (pass_size > largest_pass)
      largest_pass = pass_size;
    pass_priority = rank_key;
    pass_last_place = {where, way};
    pass_last_cycle = hub_cycle;
    unjustified_idle = 0;
    last_descriptor_cycle = hub_cycle;
    last_descriptor_core = core_cycle;

    // scoreboard
    if (old_epoch) begin
      if (!old_faults.exists(tile))
        fail($sformatf("descriptor of tile %0h never faulted", tile));
      else if (old_reported[tile] + int'(count) > old_faults[tile])
        fail($sformatf("tile %0h reported %0d beyond %0d faults", tile, old_reported[tile] + int'(count), old_faults[tile]));
      else
        old_reported[tile] = old_reported[tile] + int'(count);
    end else if (!faults.exists(tile)) begin
      fail($sformatf("stale or unknown tile %0h reported (count %0d)", tile, count));
    end else begin
      reported[tile] = reported[tile] + int'(count);
      reports[tile] = reports[tile] + 1;
      // a tile placed by the new multiplier holds only faults after the sweep
      if (old_mult_allowed && match_new && !match_old && sweep_faults.exists(tile)) begin
        if (!sweep_reported.exists(tile))
          sweep_reported[tile] = 0;
        sweep_reported[tile] = sweep_reported[tile] + int'(count);
        if (sweep_reported[tile] > faults[tile] - sweep_faults[tile])
          fail($sformatf("tile %0h reported %0d at its new place, faulted %0d since the multiplier change",
                         tile, sweep_reported[tile], faults[tile] - sweep_faults[tile]));
      end
      last_place[tile] = {where, way};
      if (reported[tile] > faults[tile])
        fail($sformatf("tile %0h reported %0d times, faulted %0d", tile, reported[tile], faults[tile]));
    end
  endtask

  always @(posedge clk_hub) begin
    longint granted_before;
    if (!failed) begin
      if (!rst_hub_n && (hub_tx_valid || hub_rx_credit))
        fail("hub_tx_valid or hub_rx_credit high while rst_hub_n is low");
      if (link_up && hub_tx_credit)
        granted_total = granted_total + 1;
      granted_at[hub_cycle % 64] = granted_total;

      if (rst_hub_n && hub_rx_credit) begin
        rx_credits = rx_credits + 1;
        rx_credits_since_reset = rx_credits_since_reset + 1;
        if (rx_credits > 4)
          fail($sformatf("hub holds %0d inbound credits, above the buffer of 4", rx_credits));
        if (!link_up) begin
          link_up = 1'b1;
          for (int index = 0; index < HUB_BUFFER; index++)
            return_due.push_back(hub_cycle + 2);
        end
      end
      if (link_up && !rx_packet_since_reset) begin
        if (hub_rx_credit)
          rx_credit_run = rx_credit_run + 1;
        else if (rx_credit_run != 0 && rx_credit_run != 4)
          fail($sformatf("%0d inbound credits after reset, expected 4 in a row", rx_credit_run));
      end

      if (hub_tx_valid && rst_hub_n) begin
        flits_total = flits_total + 1;
        granted_before = granted_at[(hub_cycle + 63) % 64];
        if (!link_up || flits_total > granted_before)
          fail($sformatf("flit %0d sent with %0d credits granted", flits_total, granted_before));
        return_due.push_back(hub_cycle + longint'(rnd_range(credit_delay_min, credit_delay_max)));
        if ($test$plusargs("trace")) $display("flit %0t kind %0d index %0d data %h credits %0d", $realtime, hub_tx_kind, hub_tx_index, hub_tx_data, granted_total - flits_total);
        if (hub_tx_kind) begin
          check_response(hub_tx_data, hub_tx_index);
        end else begin
          check_descriptor(hub_tx_data, hub_tx_index);
          if (ring_auto && !consumer_write_busy &&
              (ring_eager || ring_used(producer, consumer_sent, ring_size) * 2 >= ring_size)) begin
            int id;
            consumer_write_busy = 1'b1;
            cfg_post(OP_WRITE, A_CONSUMER, {51'd0, producer}, 4'b0001, 1'b0, 64'd0, id);
          end
        end
      end else if (pass_open && rst_hub_n && link_up) begin
        // an idle cycle inside a pass needs a reason
        if (granted_at[(hub_cycle + 64 - CREDIT_LAG) % 64] - flits_total > 0 &&
            hub_cycle - consumer_acked_cycle >= RING_LAG &&
            ring_used(producer, consumer_acked, ring_size) < ring_size)
          unjustified_idle = unjustified_idle + 1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Common sequences
  // ------------------------------------------------------------------------

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_hub(input int cycles);
    repeat (cycles) @(posedge clk_hub);
  endtask

  task automatic wait_link();
    while (!link_up || rx_credits_since_reset < 4)
      @(posedge clk_hub);
  endtask

  task automatic wait_ready();
    while (smp_ready[0] !== 1'b1)
      @(posedge clk_core);
  endtask

  task automatic wait_cfg_idle();
    while (send_q.size() > 0 || outstanding.size() > 0)
      @(posedge clk_hub);
  endtask

  // Everything faulted so far has been reported once two passes have gone by without a descriptor.
  task automatic wait_quiet();
    longint seen;
    wait_groups();
    wait_core(20);
    last_descriptor_cycle = hub_cycle;
    last_descriptor_core = core_cycle;
    do begin
      seen = descriptors_total;
      while (core_cycle - last_descriptor_core < QUIET_CORE || send_q.size() > 0 || outstanding.size() > 0)
        @(posedge clk_core);
      wait_hub(QUIET_HUB);
    end while (descriptors_total != seen || send_q.size() > 0 || outstanding.size() > 0);
  endtask

  // one pass of the walker over the idle table
  task automatic wait_pass();
    wait_core(PASS_CORE);
  endtask

  task automatic bring_up();
    rst_core_n = 1'b0;
    rst_hub_n = 1'b0;
    wait_core(8);
    #0.21;
    rst_hub_n = 1'b1;
    wait_core(3);
    #0.13;
    rst_core_n = 1'b1;
    wait_link();
    write_ring_size();
    set_enable(1'b1);
    wait_ready();
  endtask

  // Both after power-up and after each hub reset
  task automatic write_ring_size();
    cfg_expect(OP_WRITE, A_RING_SIZE, 64'(driver_ring_size), ST_OK);
  endtask

  // The consumer write empties the ring, so the RING_SIZE write is taken and
  // restarts both indices at 0.
  task automatic set_ring_size(input int size);
    wait_cfg_idle();
    cfg_expect(OP_WRITE, A_CONSUMER, {51'd0, producer}, ST_OK);
    cfg_expect(OP_WRITE, A_RING_SIZE, 64'(size), ST_OK);
  endtask

  function automatic logic [63:0] with_reserved(input logic [49:0] tile);
    logic [63:0] bits;
    bits = rnd();
    return {bits[13:0], tile};
  endfunction

  // The walker stops once a pass cannot pop: the ring is full and the descriptor queue holds 64.
  longint filler_serial;

  task automatic freeze_walker();
    logic [49:0] tiles [4];
    ring_auto = 1'b0;
    wait_cfg_idle();
    for (int index = 0; index < FILLERS; index += 4) begin
      for (int port = 0; port < 4; port++) begin
        filler_serial = filler_serial + 1;
        tiles[port] = tile_for(port[0], 8'h40 + 8'((index / 2 + port / 2) % 192), filler_serial, MULT_INV_RESET);
      end
      push_group(4'hF, with_reserved(tiles[0]), with_reserved(tiles[1]), with_reserved(tiles[2]), with_reserved(tiles[3]));
    end
    wait_groups();
    while (ring_used(producer, consumer_sent, ring_size) < ring_size)
      @(posedge clk_hub);
    wait_core(2500);
  endtask

  task automatic release_walker();
    int id;
    ring_auto = 1'b1;
    if (!consumer_write_busy) begin
      consumer_write_busy = 1'b1;
      cfg_post(OP_WRITE, A_CONSUMER, {51'd0, producer}, 4'b0001, 1'b0, 64'd0, id);
    end
  endtask

  task automatic play_scenario(input int scenario);
    for (int index = SCENARIO_FIRST[scenario]; index < SCENARIO_FIRST[scenario + 1]; index++) begin
      for (int repeat_index = 0; repeat_index < GROUP_REPEAT[index]; repeat_index++)
        push_group(GROUP_VALID[index], GROUP_RECORD[index][0], GROUP_RECORD[index][1],
                   GROUP_RECORD[index][2], GROUP_RECORD[index][3]);
      for (int port = 0; port < 4; port++)
        if (GROUP_VALID[index][port])
          directed[GROUP_RECORD[index][port][49:0]] = 1'b1;
    end
  endtask

  // Reports of a replayed scenario must match the model exactly.
  task automatic check_scenario(input int scenario);
    bit expected_tile [logic [49:0]];
    for (int index = 0; index < EXPECTED; index++) begin
      if (EXPECTED_SCENARIO[index] == scenario) begin
        logic [49:0] tile;
        tile = EXPECTED_TILE[index];
        expected_tile[tile] = 1'b1;
        if (!reported.exists(tile) || reported[tile] != int'(EXPECTED_COUNT[index]))
          fail($sformatf("scenario %0d tile %0h reported %0d, expected %0d", scenario, tile,
                         reported.exists(tile) ? reported[tile] : 0, EXPECTED_COUNT[index]));
        else if (last_place[tile] != EXPECTED_PLACE[index])
          fail($sformatf("scenario %0d tile %0h at half %0d set %0h way %0d, expected half %0d set %0h way %0d",
                         scenario, tile, last_place[tile][10], last_place[tile][9:2], last_place[tile][1:0],
                         EXPECTED_PLACE[index][10], EXPECTED_PLACE[index][9:2], EXPECTED_PLACE[index][1:0]));
      end
    end
    for (int index = SCENARIO_FIRST[scenario]; index < SCENARIO_FIRST[scenario + 1]; index++)
      for (int port = 0; port < 4; port++)
        if (GROUP_VALID[index][port] && !expected_tile.exists(GROUP_RECORD[index][port][49:0]) &&
            reported.exists(GROUP_RECORD[index][port][49:0]) && reported[GROUP_RECORD[index][port][49:0]] != 0)
          fail($sformatf("scenario %0d evicted tile %0h reported %0d", scenario,
                         GROUP_RECORD[index][port][49:0], reported[GROUP_RECORD[index][port][49:0]]));
  endtask

  // Conservation: reported never exceeds faults, and without loss equals them.
  task automatic check_accounts(input string where);
    int exact;
    int bounded;
    exact = 0;
    bounded = 0;
    foreach (faults[tile]) begin
      if (directed.exists(tile))
        continue;
      if (reported[tile] > faults[tile])
        fail($sformatf("%s: tile %0h reported %0d of %0d faults", where, tile, reported[tile], faults[tile]));
      if (tile_home.exists(tile) && home_lossy.exists(tile_home[tile])) begin
        bounded++;
      end else if (reported[tile] < faults[tile] - lower_base[tile]) begin
        fail($sformatf("%s: tile %0h reported %0d of %0d faults (at least %0d owed)", where, tile,
                       reported[tile], faults[tile], faults[tile] - lower_base[tile]));
      end else if (faults[tile] > lower_base[tile]) begin
        exact++;
      end
    end
    $display("accounts %s: %0d tiles checked exactly, %0d bounded, %0d descriptors, %0d records",
             where, exact, bounded, descriptors_total, records_total);
  endtask

  task automatic check_link_credits();
    logic [63:0] value;
    logic [1:0]  status;
    wait_cfg_idle();
    credit_hold = 1'b1;
    wait_hub(CREDIT_LAG + 4);
    cfg(OP_READ, A_CREDITS, 64'd0, 4'b0001, 1'b1, 64'(granted_total - flits_total), status, value);
    credit_hold = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------------------

  longint stream_serial;

  // Each port sees a new tile, ports 0 and 2 in half 0 and ports 1 and 3 in half 1.
  task automatic push_stream(input int groups, input logic [49:0] inverse);
    logic [63:0] r [4];
    for (int index = 0; index < groups; index++) begin
      for (int port = 0; port < 4; port++) begin
        stream_serial = stream_serial + 1;
        r[port] = with_reserved(tile_for(port[0], 8'(stream_serial * 37), stream_serial, inverse));
      end
      push_group(4'hF, r[0], r[1], r[2], r[3]);
    end
  endtask

  task automatic keep_stream(input int cycles, input logic [49:0] inverse);
    repeat (cycles) begin
      @(posedge clk_core);
      if (groups_q.size() < 4)
        push_stream(2, inverse);
    end
  endtask

  // Random records from a pool, with random gaps, ports and duplicates.
  task automatic push_random(input int groups, ref logic [49:0] pool [$], input int idle_percent);
    logic [63:0] r [4];
    logic [3:0]  valid;
    for (int index = 0; index < groups; index++) begin
      if (rnd_range(1, 100) <= idle_percent) begin
        push_idle(rnd_range(1, 6));
        continue;
      end
      valid = 4'(rnd());
      for (int port = 0; port < 4; port++) begin
        if (port > 0 && rnd_range(1, 8) == 1)
          r[port] = with_reserved(r[port - 1][49:0]);
        else
          r[port] = with_reserved(pool[rnd_range(0, pool.size() - 1)]);
      end
      push_group(valid, r[0], r[1], r[2], r[3]);
    end
  endtask

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------

  task automatic test_workload();
    real records_rate;
    real descriptor_rate;
    credit_delay_min = 3;
    credit_delay_max = 3;
    bring_up();
    measure_passes = 1'b1;
    push_stream(4, MULT_INV_RESET);
    keep_stream(3000, MULT_INV_RESET);
    window_first = -1;
    window_open = 1'b1;
    keep_stream(6000, MULT_INV_RESET);
    window_open = 1'b0;
    wait_quiet();
    close_pass();
    check_accounts("workload");
    if (window_last <= window_first)
      fail("no records accepted in the window");
    records_rate = real'(window_records) * 1000.0 / real'(window_last - window_first);
    $display("FIGURE records_per_kcycle %0d", longint'($floor(records_rate)));
    if (figure_pass_size < 2)
      fail("no whole pass measured on the link");
    descriptor_rate = real'(figure_pass_size) * 1000.0 / real'(figure_pass_cycles);
    $display("pass of %0d descriptors in %0d hub cycles", figure_pass_size, figure_pass_cycles);
    $display("FIGURE descriptors_per_khcycle %0d", longint'($floor(descriptor_rate)));
    if (records_rate < 800.0)
      fail($sformatf("records_per_kcycle %0.1f below 800", records_rate));
    if (descriptor_rate < 1000.0)
      fail($sformatf("descriptors_per_khcycle %0.1f below 1000", descriptor_rate));
  endtask

  task automatic test_random();
    logic [49:0] pool [$];
    real         rate;
    credit_delay_min = 1;
    credit_delay_max = 12;
    bring_up();
    for (int index = 0; index < 300; index++)
      pool.push_back(rnd50());

    // all ports valid with random tiles
    window_first = -1;
    window_open = 1'b1;
    for (int index = 0; index < 3000; index++) begin
      logic [63:0] r [4];
      for (int port = 0; port < 4; port++)
        r[port] = with_reserved(rnd50());
      push_group(4'hF, r[0], r[1], r[2], r[3]);
    end
    wait_groups();
    window_open = 1'b0;
    rate = real'(window_records) * 1000.0 / real'(window_last - window_first);
    $display("FIGURE random_records_per_kcycle %0d", longint'($floor(rate)));

    // start the pool on an empty table so that its sets can be checked exactly
    wait_quiet();
    check_accounts("random tiles");
    set_enable(1'b0);
    cfg_expect(OP_WRITE, A_CTRL, 64'h2, ST_OK);
    lose_unreported();
    forget_homes();
    set_enable(1'b1);
    wait_ready();

    // pool traffic with gaps, held credits and register reads
    for (int round = 0; round < 6; round++) begin
      int id;
      push_random(600, pool, 20);
      if (rnd_range(0, 1) == 1) begin
        wait_core(rnd_range(50, 300));
        credit_hold = 1'b1;
        wait_hub(rnd_range(20, 200));
        credit_hold = 1'b0;
      end
      cfg_post(OP_READ, A_CTRL, 64'd0, 4'b0001, 1'b1, 64'd1, id);
      cfg_post(OP_READ, A_STATUS, 64'd0, 4'b0001, 1'b0, 64'd0, id);
      wait_groups();
    end
    wait_quiet();
    check_accounts("random");
    check_link_credits();
  endtask

  task automatic test_forwarding();
    logic [49:0] busy [2][4];
    logic [49:0] spare [2][3];
    credit_delay_min = 2;
    credit_delay_max = 5;
    bring_up();
    set_ring_size(16);

    // back-to-back records to one set, walker held
    freeze_walker();
    play_scenario(SCENARIO_FORWARD);
    wait_groups();
    wait_core(200);
    release_walker();
    wait_quiet();
    check_scenario(SCENARIO_FORWARD);

    // records meeting walker visits of their set
    for (int half = 0; half < 2; half++) begin
      for (int way = 0; way < 4; way++)
        busy[half][way] = tile_for(half[0], 8'h35, 64'(900 + way), MULT_INV_RESET);
      for (int way = 0; way < 3; way++)
        spare[half][way] = tile_for(half[0], 8'h36, 64'(950 + way), MULT_INV_RESET);
    end
    for (int burst = 0; burst < 700; burst++) begin
      int length;
      length = rnd_range(1, 5);
      for (int index = 0; index < length; index++) begin
        logic [63:0] r [4];
        logic [3:0]  valid;
        valid = 4'h0;
        for (int port = 0; port < 4; port++) begin
          if (rnd_range(0, 2) == 0) begin
            valid[port] = 1'b1;
            if (rnd_range(0, 1) == 0)
              r[port] = with_reserved(busy[port % 2][rnd_range(0, 3)]);
            else
              r[port] = with_reserved(spare[port % 2][rnd_range(0, 2)]);
          end else begin
            r[port] = 64'd0;
          end
        end
        push_group(valid, r[0], r[1], r[2], r[3]);
      end
      push_idle(rnd_range(0, 24));
    end
    wait_quiet();
    check_accounts("forwarding");
  endtask

  task automatic test_restage();
    logic [49:0] tiles [8];
    logic [49:0] quad [4];
    logic [49:0] tile;
    int          earlier_reports [8];
    credit_delay_min = 2;
    credit_delay_max = 4;
    bring_up();
    for (int index = 0; index < 8; index++)
      tiles[index] = tile_for(index[0], 8'h60 + 8'(index), 64'(300 + index), MULT_INV_RESET);

    // a reported tile faults again and is reported again
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 8; index++)
        earlier_reports[index] = reports.exists(tiles[index]) ? reports[tiles[index]] : 0;
      for (int count = 0; count <= round; count++)
        for (int index = 0; index < 8; index += 4)
          push_group(4'hF, with_reserved(tiles[index]), with_reserved(tiles[index + 1]),
                     with_reserved(tiles[index + 2]), with_reserved(tiles[index + 3]));
      if (round % 2 == 1) begin
        // fault again while the ways are still staged
        wait_groups();
        while (reports.exists(tiles[7]) && reports[tiles[7]] == earlier_reports[7])
          @(posedge clk_hub);
        for (int index = 0; index < 8; index += 4)
          push_group(4'hF, with_reserved(tiles[index]), with_reserved(tiles[index + 1]),
                     with_reserved(tiles[index + 2]), with_reserved(tiles[index + 3]));
      end
      wait_quiet();
      wait_pass();
      for (int index = 0; index < 8; index++) begin
        if (!reports.exists(tiles[index]) || reports[tiles[index]] <= earlier_reports[index])
          fail($sformatf("round %0d tile %0h not reported again", round, tiles[index]));
        if (reported[tiles[index]] != faults[tiles[index]])
          fail($sformatf("round %0d tile %0h reported %0d of %0d", round, tiles[index],
                         reported[tiles[index]], faults[tiles[index]]));
      end
    end

    // staged ways with count 0 are invalidated, so the next miss takes way 0
    for (int way = 0; way < 4; way++)
      quad[way] = tile_for(1'b1, 8'h71, 64'(400 + way), MULT_INV_RESET);
    push_group(4'hF, with_reserved(quad[0]), with_reserved(quad[1]), with_reserved(quad[2]), with_reserved(quad[3]));
    wait_quiet();
    if (last_place[quad[3]][1:0] != 2'd3)
      fail($sformatf("fourth tile of an empty set in way %0d", last_place[quad[3]][1:0]));
    wait_pass();
    push_group(4'h4, 64'd0, 64'd0, with_reserved(quad[3]), 64'd0);
    wait_quiet();
    if (last_place[quad[3]] != {1'b1, 8'h71, 2'd0})
      fail($sformatf("tile after invalidation in way %0d, expected way 0", last_place[quad[3]][1:0]));
    check_accounts("restage");
  endtask

  // Records of the old multiplier wait in the half queue when the change arrives.
  int change_round;

  task automatic change_multiplier(input logic [49:0] next_mult, input logic [49:0] inverse_now,
                                   input logic [49:0] inverse_next, input int delay);
    logic [49:0] tiles [$];
    logic [63:0] value;
    logic [1:0]  status;
    int          id_disable;
    int          id_mult;
    change_round = change_round + 1;
    for (int index = 0; index < 64; index++)
      tiles.push_back(tile_for(1'b0, 8'(index * 4), 64'(10000 * change_round + index), inverse_now));
    for (int index = 0; index < 200; index++)
      push_group(4'hF, with_reserved(tiles[(4 * index) % 64]), with_reserved(tiles[(4 * index + 1) % 64]),
                 with_reserved(tiles[(4 * index + 2) % 64]), with_reserved(tiles[(4 * index + 3) % 64]));
    wait_ready();
    not_ready_cycles = 0;
    wait_core(delay);

    // Every record taken before ready falls carries the old multiplier, and the
    // descriptor check holds each tile to the multiplier of its last fault.
    if (not_ready_cycles == 0 || groups_q.size() == 0)
      fail($sformatf("half queue not full when multiplier change %0d was sent", change_round));
    cfg_post(OP_WRITE, A_CTRL, 64'd0, 4'b0001, 1'b0, 64'd0, id_disable);
    cfg_post(OP_WRITE, A_HASH_MULT, {14'd0, next_mult}, 4'b0001, 1'b0, 64'd0, id_mult);
    cfg_wait(id_disable, status, value);
    cfg_wait(id_mult, status, value);
    old_mult = cur_mult;
    cur_mult = next_mult;
    old_mult_allowed = 1'b1;
    new_mult_pass_done = 1'b0;
    lose_unreported();
    sweep_faults = faults;
    sweep_reported.delete();
    forget_homes();
    if (smp_ready[0])
      fail("sampler ready while ENABLE is 0");
    cfg_read_expect(A_HASH_MULT, {14'd0, next_mult});
    set_enable(1'b1);
    wait_ready();

    // same tiles again under the new multiplier, and new tiles
    for (int index = 0; index < 100; index++)
      push_group(4'hF, with_reserved(tiles[(4 * index) % 64]), with_reserved(tiles[(4 * index + 1) % 64]),
                 with_reserved(tiles[(4 * index + 2) % 64]), with_reserved(tiles[(4 * index + 3) % 64]));
    push_stream(150, inverse_next);
    wait_quiet();
    check_accounts($sformatf("config after multiplier change %0d", change_round));
  endtask

  task automatic test_config();
    logic [63:0] value;
    logic [1:0]  status;
    logic [49:0] half_tiles [$];
    int          id_disable;
    int          id_mult;
    credit_delay_min = 2;
    credit_delay_max = 6;
    rst_core_n = 1'b0;
    rst_hub_n = 1'b0;
    wait_core(8);
    rst_hub_n = 1'b1;
    rst_core_n = 1'b1;
    wait_link();

    // reset values and decoding
    cfg_read_expect(A_CTRL, 64'd0);
    cfg_read_expect(A_STATUS, 64'd0);
    cfg_read_expect(A_HASH_MULT, {14'd0, HASH_MULT_RESET});
    cfg_read_expect(A_RING_SIZE, 64'd4096);
    cfg_read_expect(A_PRODUCER, 64'd0);
    cfg_read_expect(A_CONSUMER, 64'd0);
    cfg_read(A_CREDITS, value);
    if (value > 64'd16)
      fail($sformatf("LINK_CREDITS reads %0d with a 16-deep hub buffer", value));
    cfg_expect(2'd0, A_CTRL, 64'd0, ST_DECODE);
    cfg_expect(2'd3, A_CTRL, 64'd0, ST_DECODE);
    cfg_expect(OP_READ, 8'h03, 64'd0, ST_DECODE);
    cfg_expect(OP_READ, 8'h14, 64'd0, ST_DECODE);
    cfg_expect(OP_WRITE, 8'hFF, 64'd5, ST_DECODE);
    cfg_expect(OP_WRITE, A_PRODUCER, 64'd1, ST_DECODE);
    cfg_expect(OP_WRITE, A_CREDITS, 64'd1, ST_DECODE);
    cfg_expect(OP_WRITE, A_RING_SIZE, 64'd0, ST_REFUSED);
    cfg_expect(OP_WRITE, A_RING_SIZE, 64'd4097, ST_REFUSED);
    cfg_expect(OP_WRITE, A_RING_SIZE, 64'd100, ST_OK);
    cfg_read_expect(A_RING_SIZE, 64'd100);
    cfg_expect(OP_WRITE, A_CONSUMER, 64'd100, ST_REFUSED);
    cfg_expect(OP_WRITE, A_RING_SIZE, 64'd4096, ST_OK);
    check_link_credits();

    // multiplier writes while disabled, bit 0 reads 1
    cfg_expect(OP_WRITE, A_HASH_MULT, {14'd0, HASH_MULT_ALT & ~50'd1}, ST_OK);
    cfg_read_expect(A_HASH_MULT, {14'd0, HASH_MULT_ALT | 50'd1});
    cfg_expect(OP_WRITE, A_HASH_MULT, {14'd0, HASH_MULT_RESET}, ST_OK);
    cfg_expect(OP_WRITE, A_CTRL, 64'h2, ST_OK);
    cfg_read_expect(A_CTRL, 64'd0);

    // refused while enabled
    set_enable(1'b1);
    wait_ready();
    cfg_read_expect(A_CTRL, 64'd1);
    cfg_expect(OP_WRITE, A_HASH_MULT, {14'd0, HASH_MULT_ALT}, ST_REFUSED);
    cfg_expect(OP_WRITE, A_CTRL, 64'h3, ST_REFUSED);
    cfg_expect(OP_WRITE, A_CTRL, 64'h2, ST_REFUSED);
    cfg_read_expect(A_HASH_MULT, {14'd0, HASH_MULT_RESET});

    // registers during traffic
    push_stream(300, MULT_INV_RESET);
    repeat (20) begin
      cfg_read_expect(A_CTRL, 64'd1);
      cfg_read_expect(A_HASH_MULT, {14'd0, HASH_MULT_RESET});
      cfg_read(A_PRODUCER, value);
      cfg_expect(OP_WRITE, A_STATUS, 64'd0, ST_OK);
    end
    wait_quiet();
    check_accounts("config before the multiplier change");

    // disable with a full half queue, then change the multiplier at once
    change_multiplier(HASH_MULT_ALT, MULT_INV_RESET, MULT_INV_ALT, 60);
    change_multiplier(HASH_MULT_THIRD, MULT_INV_ALT, MULT_INV_THIRD, 25);
    change_multiplier(HASH_MULT_ALT, MULT_INV_THIRD, MULT_INV_ALT, 90);
    change_multiplier(HASH_MULT_RESET, MULT_INV_ALT, MULT_INV_RESET, 45);
    for (int index = 0; index < 64; index++)
      half_tiles.push_back(tile_for(1'b0, 8'(index * 4), 64'(700 + index), MULT_INV_RESET));

    // invalidate with records still queued
    for (int index = 0; index < 60; index++)
      push_group(4'hF, with_reserved(half_tiles[(4 * index) % 64]), with_reserved(half_tiles[(4 * index + 1) % 64]),
                 with_reserved(half_tiles[(4 * index + 2) % 64]), with_reserved(half_tiles[(4 * index + 3) % 64]));
    wait_core(40);
    cfg_post(OP_WRITE, A_CTRL, 64'd0, 4'b0001, 1'b0, 64'd0, id_disable);
    cfg_post(OP_WRITE, A_CTRL, 64'h2, 4'b0001, 1'b0, 64'd0, id_mult);
    cfg_wait(id_disable, status, value);
    cfg_wait(id_mult, status, value);
    lose_unreported();
    wait_groups_disabled();
    set_enable(1'b1);
    wait_quiet();
    check_accounts("config after invalidate");
    old_mult_allowed = 1'b0;
  endtask

  // Groups stay queued while ENABLE is 0; they are sent after it is set again.
  task automatic wait_groups_disabled();
    wait_core(50);
    if (groups_q.size() > 0 && smp_ready[0])
      fail("sampler ready while disabled");
  endtask

  // Pass 0 starts at set 0 when the reset sweep ends. Its first entries are
  // single ways from set 128 up, so the ranker is a few places short of full
  // with the buffer empty when both lanes reach four full sets behind them.
  task automatic short_ranker(input int singles, input int round);
    logic [49:0] tiles [$];
    logic [49:0] padded [4];
    int          count [2];
    count[0] = 0;
    count[1] = 0;
    for (int index = 0; index < singles; index++) begin
      tiles.push_back(tile_for(index[0], 8'(128 + count[index % 2]), 64'(20000 + 100 * round + index), MULT_INV_RESET));
      count[index % 2]++;
    end
    for (int set_index = 0; set_index < 4; set_index++)
      for (int way = 0; way < 4; way++)
        for (int half = 0; half < 2; half++)
          tiles.push_back(tile_for(half[0], 8'(128 + count[half] + set_index),
                                   64'(30000 + 100 * round + 8 * set_index + way), MULT_INV_RESET));
    for (int index = 0; index < tiles.size(); index += 4) begin
      logic [3:0] valid;
      valid = 4'h0;
      for (int port = 0; port < 4; port++) begin
        padded[port] = index + port < tiles.size() ? tiles[index + port] : 50'd0;
        valid[port] = index + port < tiles.size();
      end
      push_group(valid, with_reserved(padded[0]), with_reserved(padded[1]), with_reserved(padded[2]),
                 with_reserved(padded[3]));
    end
    wait_quiet();
    foreach (tiles[index])
      if (!reports.exists(tiles[index]) || reports[tiles[index]] != 1 || reported[tiles[index]] != 1)
        fail($sformatf("round %0d with %0d single ways: tile %0h reported %0d times", round, singles,
                       tiles[index], reports.exists(tiles[index]) ? reports[tiles[index]] : 0));
    if (largest_pass < 24 || largest_pass > RANKER_MAX)
      fail($sformatf("largest pass holds %0d entries, outside 24 to %0d", largest_pass, RANKER_MAX));
    check_accounts($sformatf("handoff short ranker %0d", singles));
  endtask

  // a new core epoch, with ENABLE written during the sweep so that ready rises as pass 0 starts
  task automatic restart_core();
    logic [63:0] value;
    logic [1:0]  status;
    wait_cfg_idle();
    reset_core_pulse(3.0 * core_period);
    do
      cfg(OP_WRITE, A_CTRL, 64'd1, 4'b0101, 1'b0, 64'd0, status, value);
    while (status != ST_OK);
    wait_ready();
  endtask

  // Pass 0 starts at set 0 as ready rises. Half 1 takes one way in each of
  // the depth sets from LONE_SET up, then every record goes to one set of
  // half 0, which is never visited in time. Lane 0 then gives its walker one
  // slot in five, and half 1, with no record waiting, must walk at its own
  // pace until its ways fill the ranker.
  localparam int LONE_SET      = 128;
  localparam int RECORD_CORE   = 2;
  localparam int WALKER_SHARE  = 5;
  localparam int PIPELINE_CORE = 6;

  // Each record of half 1 holds lane 1 for two cycles. While more than four
  // places are free a visit of half 1 issues within one claim hold of the
  // last. The lead half claims first, so each of the last four places may
  // wait for a slot of lane 0. Then the pass closes, pops and crosses.
  function automatic int lone_walk_bound(input int depth);
    return PIPELINE_CORE + RECORD_CORE * depth + (LONE_SET + depth - 4) * VISIT_CORE +
           4 * WALKER_SHARE * RECORD_CORE + depth + 8 + int'($ceil(QUIET_HUB * hub_period / core_period));
  endfunction

  task automatic lone_walk(input int depth);
    logic [49:0] singles [$];
    logic [49:0] busy [4];
    longint      start;
    longint      seen;
    int          taken;
    int          bound;
    start = core_cycle;
    for (int index = 0; index < depth; index++)
      singles.push_back(tile_for(1'b1, 8'(LONE_SET + index), 64'(40000 + index), MULT_INV_RESET));
    for (int way = 0; way < 4; way++)
      busy[way] = tile_for(1'b0, 8'hF0, 64'(41000 + way), MULT_INV_RESET);
    for (int index = 0; index < depth; index += 4) begin
      logic [63:0] r [4];
      logic [3:0]  valid;
      for (int port = 0; port < 4; port++) begin
        valid[port] = index + port < depth;
        r[port] = valid[port] ? with_reserved(singles[index + port]) : 64'd0;
      end
      push_group(valid, r[0], r[1], r[2], r[3]);
    end

    // half 0 kept busy until pass 0 reaches the link
    seen = descriptors_total;
    while (descriptors_total == seen) begin
      if (groups_q.size() < 4)
        push_group(4'hF, with_reserved(busy[0]), with_reserved(busy[1]), with_reserved(busy[2]),
                   with_reserved(busy[3]));
      @(posedge clk_core);
    end
    taken = int'(last_descriptor_core - start);
    bound = lone_walk_bound(depth);
    $display("lone walk: pass 0 sent %0d core cycles after ready, bound %0d", taken, bound);
    if (taken > bound)
      fail($sformatf("half 1 walked behind the records of half 0: pass 0 sent after %0d core cycles, bound %0d",
                     taken, bound));

    wait_quiet();
    foreach (singles[index])
      if (!reports.exists(singles[index]) || reports[singles[index]] != 1)
        fail($sformatf("lone walk: tile %0h reported %0d times", singles[index],
                       reports.exists(singles[index]) ? reports[singles[index]] : 0));
    check_accounts("handoff lone walk");
  endtask

  task automatic test_handoff();
    logic [49:0] tiles [$];
    int          depth;
    credit_delay_min = 2;
    credit_delay_max = 4;
    bring_up();

    // ranker nearly full as both lanes visit full sets, for the smallest depth
    // and then for the depth that the passes show
    short_ranker(20, 0);
    depth = largest_pass;
    restart_core();
    short_ranker(depth - 6, 1);
    if (depth != 24) begin
      restart_core();
      short_ranker(depth - 4, 2);
    end

    // fill every way of the table, then leave the ports idle
    for (int set_index = 0; set_index < 256; set_index++)
      for (int way = 0; way < 4; way++)
        for (int half = 0; half < 2; half++)
          tiles.push_back(tile_for(half[0], 8'(set_index), 64'(5000 + way), MULT_INV_RESET));
    for (int index = 0; index < tiles.size(); index += 4)
      push_group(4'hF, with_reserved(tiles[index]), with_reserved(tiles[index + 1]),
                 with_reserved(tiles[index + 2]), with_reserved(tiles[index + 3]));
    wait_quiet();
    foreach (tiles[index])
      if (reports[tiles[index]] != 1)
        fail($sformatf("tile %0h reported %0d times, expected once", tiles[index], reports[tiles[index]]));
    check_accounts("handoff full table");

    // again with counts, so the ranker orders real priorities while both lanes visit
    for (int index = 0; index < tiles.size(); index += 4) begin
      push_group(4'hF, with_reserved(tiles[index]), with_reserved(tiles[index + 1]),
                 with_reserved(tiles[index + 2]), with_reserved(tiles[index + 3]));
      if (index % 12 == 0)
        push_group(4'hF, with_reserved(tiles[index]), with_reserved(tiles[index]),
                   with_reserved(tiles[index + 2]), with_reserved(tiles[index + 3]));
    end
    wait_quiet();
    check_accounts("handoff counted table");

    // one half walked beside a lane full of records
    restart_core();
    lone_walk(depth);
  endtask

  task automatic test_link();
    logic [63:0] value;
    logic [1:0]  status;
    longint      flits_at_hold;
    longint      available;
    int          response_id;
    credit_delay_min = 0;
    credit_delay_max = 2;
    bring_up();

    // full ring with a small size
    set_ring_size(5);
    cfg_read_expect(A_RING_SIZE, 64'd5);
    ring_auto = 1'b0;
    push_stream(20, MULT_INV_RESET);
    wait_groups();
    wait_core(2500);
    if (ring_used(producer, consumer_sent, ring_size) != 5)
      fail($sformatf("ring holds %0d of 5 with descriptors waiting", ring_used(producer, consumer_sent, ring_size)));
    cfg_read_expect(A_PRODUCER, {51'd0, producer});
    cfg_expect(OP_WRITE, A_RING_SIZE, 64'd8, ST_REFUSED);
    cfg_expect(OP_WRITE, A_CONSUMER, 64'd5, ST_REFUSED);
    cfg_expect(OP_WRITE, A_CONSUMER, 64'd7, ST_REFUSED);
    for (int round = 0; round < 6; round++) begin
      logic [12:0] half_way;
      half_way = producer;
      cfg_expect(OP_WRITE, A_CONSUMER, {51'd0, producer}, ST_OK);
      cfg_read_expect(A_CONSUMER, {51'd0, half_way});
      wait_core(600);
      if (ring_used(producer, consumer_sent, ring_size) != 5)
        fail($sformatf("ring holds %0d of 5 after a consumer write", ring_used(producer, consumer_sent, ring_size)));
    end
    ring_auto = 1'b1;
    release_walker();
    wait_quiet();
    set_ring_size(4096);
    cfg_expect(OP_WRITE, A_RING_SIZE, 64'd0, ST_REFUSED);
    cfg_expect(OP_WRITE, A_RING_SIZE, 64'd4097, ST_REFUSED);
    cfg_expect(OP_WRITE, A_PRODUCER, 64'd0, ST_DECODE);
    cfg_expect(OP_WRITE, A_CREDITS, 64'd0, ST_DECODE);

    // credit exhaustion with descriptors waiting
    wait_cfg_idle();
    credit_hold = 1'b1;
    wait_hub(CREDIT_LAG + 2);
    flits_at_hold = flits_total;
    available = granted_total - flits_total;
    push_stream(40, MULT_INV_RESET);
    wait_groups();
    wait_core(3000);
    if (flits_total - flits_at_hold != available)
      fail($sformatf("%0d flits sent on %0d credits while credits were held", flits_total - flits_at_hold, available));

    // a response also waits for a credit
    cfg_post(OP_READ, A_CTRL, 64'd0, 4'b0001, 1'b1, 64'd1, response_id);
    wait_hub(400);
    if (done_flag.exists(response_id))
      fail("response sent with no outbound credit");
    credit_hold = 1'b0;
    cfg_wait(response_id, status, value);
    wait_quiet();
    check_link_credits();

    // passes back to back with credits returned in the cycle of a send
    push_stream(200, MULT_INV_RESET);
    wait_quiet();
    check_link_credits();
    check_accounts("link");
  endtask

  task automatic reset_core_pulse(input real low_ns);
    @(posedge clk_core);
    #(core_period * 0.37);
    rst_core_n = 1'b0;
    old_epoch_until = $realtime + 10.0 * hub_period;
    new_core_epoch();
    expect_pass_zero = 1'b1;
    pass_open = 1'b0;
    pass_seen = 1'b0;
    cur_mult = HASH_MULT_RESET;
    old_mult_allowed = 1'b0;
    #(low_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic test_core_reset();
    logic [49:0] pool [$];
    logic [49:0] saturated;
    logic [63:0] value;
    logic [1:0]  status;
    longint      release_cycle;
    int          id;
    credit_delay_min = 2;
    credit_delay_max = 5;
    bring_up();
    for (int index = 0; index < 2000; index++)
      pool.push_back(rnd50());

    // a changed multiplier and a set STATUS bit that the reset must clear
    set_enable(1'b0);
    cfg_expect(OP_WRITE, A_HASH_MULT, {14'd0, HASH_MULT_THIRD}, ST_OK);
    cur_mult = HASH_MULT_THIRD;
    cfg_read_expect(A_HASH_MULT, {14'd0, HASH_MULT_THIRD});
    set_enable(1'b1);
    wait_ready();

    // a full ranker stuck behind held credits, traffic running
    credit_hold = 1'b1;
    push_random(1500, pool, 0);
    wait_groups();
    saturated = rnd50();
    repeat (1024)
      push_group(4'hF, with_reserved(saturated), with_reserved(saturated), with_reserved(saturated),
                 with_reserved(saturated));
    push_random(900, pool, 0);
    while (groups_q.size() > 800)
      @(posedge clk_core);

    // Credits flow only for the read, then the ranker fills again behind them.
    credit_hold = 1'b0;
    cfg_read_expect(A_STATUS, 64'd1);
    credit_hold = 1'b1;
    while (groups_q.size() > 100)
      @(posedge clk_core);
    @(posedge clk_core);
    #(core_period * 0.61);
    rst_core_n = 1'b0;
    old_epoch_until = $realtime + 10.0 * hub_period;
    new_core_epoch();
    expect_pass_zero = 1'b1;
    pass_open = 1'b0;
    pass_seen = 1'b0;
    cur_mult = HASH_MULT_RESET;
    credit_hold = 1'b0;
    cfg(OP_READ, A_CTRL, 64'd0, 4'b0100, 1'b0, 64'd0, status, value);
    cfg(OP_WRITE, A_HASH_MULT, 64'd7, 4'b0100, 1'b0, 64'd0, status, value);
    cfg_read_expect(A_RING_SIZE, 64'd4096);
    wait_core(20);
    #(core_period * 0.29);
    rst_core_n = 1'b1;
    release_cycle = core_cycle;

    // first cycle after release: records wait, a core access is answered
    cfg_post(OP_READ, A_CTRL, 64'd0, 4'b0101, 1'b1, 64'd0, id);
    for (int index = 0; index < 256; index++) begin
      @(posedge clk_core);
      if (smp_ready[0])
        fail($sformatf("sampler ready %0d cycles after core reset", core_cycle - release_cycle));
    end
    do
      cfg(OP_READ, A_HASH_MULT, 64'd0, 4'b0101, 1'b1, {14'd0, HASH_MULT_RESET}, status, value);
    while (status != ST_OK);
    cfg_read_expect(A_CTRL, 64'd0);
    cfg_read_expect(A_STATUS, 64'd0);
    do
      cfg(OP_WRITE, A_CTRL, 64'd1, 4'b0101, 1'b0, 64'd0, status, value);
    while (status != ST_OK);
    wait_ready();
    if (core_cycle - release_cycle < 256)
      fail("ready before the reset sweep could end");
    wait_quiet();
    check_accounts("after core reset");
    check_link_credits();

    // one-cycle pulse with a changed multiplier
    set_enable(1'b0);
    cfg_expect(OP_WRITE, A_HASH_MULT, {14'd0, HASH_MULT_ALT}, ST_OK);
    cur_mult = HASH_MULT_ALT;
    forget_homes();
    set_enable(1'b1);
    wait_ready();
    push_stream(100, MULT_INV_ALT);
    wait_core(60);
    reset_core_pulse(core_period);
    cfg_post(OP_READ, A_HASH_MULT, 64'd0, 4'b0101, 1'b1, {14'd0, HASH_MULT_RESET}, id);
    wait_core(10);
    do
      cfg(OP_READ, A_HASH_MULT, 64'd0, 4'b0101, 1'b1, {14'd0, HASH_MULT_RESET}, status, value);
    while (status != ST_OK);
    cfg_read_expect(A_CTRL, 64'd0);
    cfg_read_expect(A_STATUS, 64'd0);
    set_enable(1'b1);
    wait_ready();
    push_stream(200, MULT_INV_RESET);
    wait_quiet();
    check_accounts("after core pulse");
    check_link_credits();
  endtask

  task automatic reset_hub_pulse(input real low_ns, input bit stray);
    @(posedge clk_hub);
    #(hub_period * 0.43);
    rst_hub_n = 1'b0;
    lose_unreported();
    timestamp_known = 1'b0;
    #(low_ns);
    rst_hub_n = 1'b1;
    if (stray)
      stray_pending = 1'b1;
  endtask

  task automatic check_hub_registers();
    wait_cfg_idle();
    cfg_read_expect(A_RING_SIZE, 64'd4096);
    cfg_read_expect(A_CONSUMER, {51'd0, consumer_sent});
  endtask

  task automatic test_hub_reset();
    logic [49:0] pool [$];
    logic [49:0] again [$];
    logic [63:0] value;
    int          id;
    credit_delay_min = 2;
    credit_delay_max = 5;
    bring_up();
    reset_noise = 1'b1;
    for (int index = 0; index < 1500; index++)
      pool.push_back(rnd50());

    // mid-drain: reset while a pass is on the link
    push_random(1200, pool, 0);
    begin
      longint seen;
      seen = descriptors_total;
      while (!(pass_open && pass_rank >= 2 && descriptors_total != seen)) begin
        seen = descriptors_total;
        @(posedge clk_hub);
        #0.05;
      end
    end
    cfg_post(OP_READ, A_HASH_MULT, 64'd0, 4'b1111, 1'b0, 64'd0, id);
    reset_hub_pulse(7.3, 1'b1);
    wait_link();
    if (rx_credits_since_reset != 4)
      fail($sformatf("%0d inbound credits after hub reset", rx_credits_since_reset));
    check_hub_registers();
    write_ring_size();
    check_link_credits();
    wait_quiet();
    cfg_read_expect(A_PRODUCER, {51'd0, producer});
    check_accounts("after hub reset");

    // lost descriptors: a tile staged before the reset faults again
    credit_hold = 1'b1;
    for (int index = 0; index < 120; index++)
      again.push_back(pool[index]);
    for (int index = 0; index < 120; index += 4)
      push_group(4'hF, with_reserved(again[index]), with_reserved(again[index + 1]),
                 with_reserved(again[index + 2]), with_reserved(again[index + 3]));
    wait_groups();
    wait_core(2000);
    reset_hub_pulse(hub_period, 1'b1);
    credit_hold = 1'b0;
    wait_link();
    if (rx_credits_since_reset != 4)
      fail($sformatf("%0d inbound credits after a one-cycle hub reset", rx_credits_since_reset));
    for (int index = 0; index < 120; index += 4)
      push_group(4'hF, with_reserved(again[index]), with_reserved(again[index + 1]),
                 with_reserved(again[index + 2]), with_reserved(again[index + 3]));
    check_hub_registers();
    write_ring_size();
    wait_quiet();
    check_accounts("after one-cycle hub reset");
    check_link_credits();

    // traffic across a reset while the core runs on
    push_random(800, pool, 10);
    wait_core(500);
    reset_hub_pulse(3.1, 1'b0);
    wait_link();
    write_ring_size();
    wait_quiet();
    check_accounts("after hub reset in traffic");

    // reset while a multiplier write waits for its sweep in the core
    push_random(300, pool, 0);
    wait_groups();
    set_enable(1'b0);
    cfg_post(OP_WRITE, A_HASH_MULT, {14'd0, HASH_MULT_THIRD}, 4'b0001, 1'b0, 64'd0, id);
    while (send_q.size() > 0)
      @(posedge clk_hub);
    wait_core(100);
    if (done_flag.exists(id))
      fail("multiplier write answered before its sweep could end");
    reset_hub_pulse(2.0 * hub_period, 1'b0);
    old_mult = cur_mult;
    cur_mult = HASH_MULT_THIRD;
    old_mult_allowed = 1'b1;
    new_mult_pass_done = 1'b0;
    sweep_faults = faults;
    sweep_reported.delete();
    forget_homes();
    wait_link();

    // each later access gets its own answer, in order, and the write has taken effect
    cfg_post(OP_READ, A_HASH_MULT, 64'd0, 4'b0001, 1'b1, {14'd0, HASH_MULT_THIRD}, id);
    cfg_post(OP_READ, A_RING_SIZE, 64'd0, 4'b0001, 1'b1, 64'd4096, id);
    cfg_post(OP_READ, A_CTRL, 64'd0, 4'b0001, 1'b1, 64'd0, id);
    cfg_post(OP_READ, A_HASH_MULT, 64'd0, 4'b0001, 1'b1, {14'd0, HASH_MULT_THIRD}, id);
    wait_cfg_idle();
    write_ring_size();
    wait_hub(200);
    set_enable(1'b1);
    wait_ready();
    push_random(300, pool, 0);
    push_stream(150, MULT_INV_THIRD);
    wait_quiet();
    check_accounts("after hub reset with a multiplier write in the core");
    old_mult_allowed = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Ring set-up
  // ------------------------------------------------------------------------

  bit random_offers;

  // Each port offers a new random tile in three core cycles of five.
  task automatic offer_random_tiles();
    random_offers = 1'b1;
    fork
      begin : offers
        logic [63:0] r [4];
        logic [3:0]  valid;
        while (random_offers) begin
          if (groups_q.size() < 2) begin
            for (int port = 0; port < 4; port++) begin
              valid[port] = rnd_range(1, 5) <= 3;
              r[port] = valid[port] ? with_reserved(rnd50()) : 64'd0;
            end
            push_group(valid, r[0], r[1], r[2], r[3]);
          end
          @(posedge clk_core);
        end
      end
    join_none
  endtask

  // The core runs on through each hub reset, so passes wait in the
  // descriptor queue when the link comes back. The driver keeps its ring of
  // 8 to 23 entries and writes its size 0 to 300 hub cycles after the fourth
  // inbound credit; no descriptor may go out before that write is taken.
  task automatic test_ring_hub_reset();
    localparam int TRIALS   = 12;
    localparam int PROMPT   = 8;
    int          sizes [TRIALS];
    int          delay;
    int          waited;
    int          prompt_trials;
    longint      taken_total;
    longint      taken_cycle;
    logic [63:0] value;
    logic [1:0]  status;
    credit_delay_min = 2;
    credit_delay_max = 5;
    sizes = '{20, 8, 23, 20, 13, 16, 20, 9, 21, 12, 20, 18};
    driver_ring_size = sizes[0];
    ring_auto = 1'b1;
    ring_eager = 1'b1;
    bring_up();
    offer_random_tiles();
    wait_core(1000);

    prompt_trials = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      reset_hub_pulse(27.0 * hub_period, 1'b0);
      driver_ring_size = sizes[trial];
      if (trial < 4)
        delay = trial;
      else if (trial == 4)
        delay = 300;
      else if (trial < 8)
        delay = rnd_range(4, 40);
      else
        delay = rnd_range(0, 300);
      wait_link();
      wait_hub(delay);
      cfg(OP_WRITE, A_RING_SIZE, 64'(driver_ring_size), 4'b0001, 1'b0, 64'd0, status, value);
      taken_total = descriptors_total;
      taken_cycle = hub_cycle;

      // first descriptor after the write
      while (descriptors_total == taken_total && hub_cycle - taken_cycle < 4000)
        @(posedge clk_hub);
      if (descriptors_total == taken_total)
        fail($sformatf("trial %0d: no descriptor after RING_SIZE %0d was taken", trial, driver_ring_size));
      waited = int'(hub_cycle - taken_cycle);
      if (waited <= PROMPT)
        prompt_trials++;
      wait_core(rnd_range(600, 1200));
      $display("ring_hub_reset trial %0d: ring of %0d written after %0d hub cycles, first descriptor %0d later, %0d sent",
               trial, driver_ring_size, delay, waited, descriptors_total - taken_total);
    end
    if (prompt_trials < TRIALS / 3)
      fail($sformatf("descriptors waited for the RING_SIZE write in only %0d of %0d trials", prompt_trials, TRIALS));

    random_offers = 1'b0;
    wait_quiet();
    check_accounts("ring_hub_reset random tiles");

    // an empty table, then tiles whose reports are owed exactly
    set_enable(1'b0);
    cfg_expect(OP_WRITE, A_CTRL, 64'h2, ST_OK);
    lose_unreported();
    forget_homes();
    set_enable(1'b1);
    wait_ready();
    push_stream(150, MULT_INV_RESET);
    wait_quiet();
    check_accounts("ring_hub_reset");
    check_link_credits();
    ring_eager = 1'b0;
  endtask

  // The ring is empty and descriptors wait for credits. The first credit
  // lets the RING_CONSUMER response out, so the RING_SIZE write executes a
  // few cycles later, and the second follows after gap hub cycles. A credit
  // before the execute cycle sends a descriptor first and the write is
  // refused; one in that cycle must leave the descriptor behind the response.
  task automatic resize_on_credit(input int gap, output logic [1:0] status);
    logic [63:0] value;
    longint      start;
    int          id;
    wait_hub(100);
    wait_cfg_idle();
    cfg_expect(OP_WRITE, A_CONSUMER, {51'd0, producer}, ST_OK);
    credit_hold = 1'b1;
    push_stream(8, MULT_INV_RESET);
    wait_groups();
    start = core_cycle;
    while (flits_total < granted_total && core_cycle - start < QUIET_CORE)
      @(posedge clk_hub);
    if (flits_total < granted_total)
      fail($sformatf("gap %0d: %0d held credits left unused", gap, granted_total - flits_total));
    wait_core(PASS_CORE);

    cfg_post(OP_WRITE, A_CONSUMER, {51'd0, producer}, 4'b0001, 1'b0, 64'd0, id);
    cfg_post(OP_WRITE, A_RING_SIZE, 64'(driver_ring_size), 4'b0011, 1'b0, 64'd0, id);
    while (send_q.size() > 0)
      @(posedge clk_hub);
    wait_hub(20);
    credit_pulses = 1;
    wait_hub(gap);
    credit_pulses = 1;

    // A refused write has spent its credit on the descriptor.
    wait_hub(16);
    credit_hold = 1'b0;
    cfg_wait(id, status, value);
  endtask

  // Some 840 descriptors are sent and consumed, so both indices stand far
  // above 50 when the driver shrinks its ring to 50 entries. The ring must
  // restart at index 0 and, with nothing consumed, stop after 50.
  task automatic test_ring_resize();
    localparam int NEW_SIZE = 50;
    localparam int RECORDS  = 160;
    logic [49:0] tiles [$];
    logic [12:0] resized_at;
    logic [1:0]  status;
    longint      first;
    longint      start;
    int          refused;
    int          taken;
    credit_delay_min = 1;
    credit_delay_max = 4;
    bring_up();
    ring_auto = 1'b0;

    // indices far above the new size
    push_stream(210, MULT_INV_RESET);
    wait_quiet();
    cfg_expect(OP_WRITE, A_CONSUMER, {51'd0, producer}, ST_OK);

    // disabled, drained, every descriptor consumed
    set_enable(1'b0);
    wait_quiet();
    cfg_expect(OP_WRITE, A_CONSUMER, {51'd0, producer}, ST_OK);
    cfg_read_expect(A_PRODUCER, {51'd0, producer});
    cfg_read_expect(A_CONSUMER, {51'd0, producer});
    resized_at = producer;
    if (int'(resized_at[11:0]) < 8 * NEW_SIZE)
      fail($sformatf("ring index %0d before the resize, not far above %0d", resized_at[11:0], NEW_SIZE));
    cfg_expect(OP_WRITE, A_RING_SIZE, 64'(NEW_SIZE), ST_OK);
    $display("ring_resize: RING_SIZE %0d taken with RING_PRODUCER = RING_CONSUMER = %0h", NEW_SIZE, resized_at);

    // records again with nothing consumed
    set_enable(1'b1);
    wait_ready();
    for (int index = 0; index < RECORDS; index++)
      tiles.push_back(tile_for(index[0], 8'(index / 2), 64'(50000 + index), MULT_INV_RESET));
    for (int index = 0; index < RECORDS; index += 4)
      push_group(4'hF, with_reserved(tiles[index]), with_reserved(tiles[index + 1]),
                 with_reserved(tiles[index + 2]), with_reserved(tiles[index + 3]));
    first = descriptors_total;
    start = core_cycle;
    wait_groups();
    while (descriptors_total - first < NEW_SIZE && core_cycle - start < QUIET_CORE)
      @(posedge clk_core);
    wait_core(PASS_CORE);
    if (descriptors_total - first != NEW_SIZE)
      fail($sformatf("%0d descriptors into a ring of %0d with nothing consumed", descriptors_total - first,
                     NEW_SIZE));
    cfg_read_expect(A_PRODUCER, {51'd0, producer});
    cfg_read_expect(A_CONSUMER, 64'd0);
    wait_core(PASS_CORE);
    if (descriptors_total - first != NEW_SIZE)
      fail($sformatf("%0d descriptors into a full ring of %0d", descriptors_total - first, NEW_SIZE));

    // the rest once the ring is released
    ring_auto = 1'b1;
    release_walker();
    wait_quiet();
    foreach (tiles[index])
      if (!reports.exists(tiles[index]) || reports[tiles[index]] != 1 || reported[tiles[index]] != 1)
        fail($sformatf("tile %0h reported %0d times after the resize, expected once", tiles[index],
                       reports.exists(tiles[index]) ? reports[tiles[index]] : 0));
    check_accounts("ring_resize");

    // writes that meet a credit near their execute cycle
    ring_auto = 1'b0;
    refused = 0;
    taken = 0;
    for (int gap = 1; gap <= 6; gap++) begin
      resize_on_credit(gap, status);
      if (status == ST_OK)
        taken++;
      else
        refused++;
    end
    $display("ring_resize: %0d RING_SIZE writes refused behind a descriptor, %0d taken", refused, taken);
    if (refused == 0 || taken == 0)
      fail("the credit gaps did not cross the RING_SIZE execute cycle");
    ring_auto = 1'b1;
    release_walker();
    wait_quiet();
    check_accounts("ring_resize after the credit gaps");
    check_link_credits();
  endtask

  task automatic test_evict();
    logic [63:0] value;
    credit_delay_min = 2;
    credit_delay_max = 4;
    bring_up();
    set_ring_size(16);
    freeze_walker();

    play_scenario(SCENARIO_EVICT);
    play_scenario(SCENARIO_TIES);
    cfg_read_expect(A_STATUS, 64'd0);
    play_scenario(SCENARIO_SAT_BELOW);
    wait_groups();
    wait_core(100);
    cfg_read_expect(A_STATUS, 64'd0);
    play_scenario(SCENARIO_SAT_EXACT);
    wait_groups();
    wait_core(100);
    cfg_read_expect(A_STATUS, 64'd1);
    cfg_expect(OP_WRITE, A_STATUS, 64'd1, ST_OK);
    cfg_read_expect(A_STATUS, 64'd0);
    play_scenario(SCENARIO_SAT_OVER);
    wait_groups();
    wait_core(100);
    cfg_read_expect(A_STATUS, 64'd1);
    cfg_expect(OP_WRITE, A_STATUS, 64'd3, ST_OK);
    cfg_read_expect(A_STATUS, 64'd0);
    release_walker();
    wait_quiet();
    check_scenario(SCENARIO_EVICT);
    check_scenario(SCENARIO_TIES);
    check_scenario(SCENARIO_SAT_BELOW);
    check_scenario(SCENARIO_SAT_EXACT);
    check_scenario(SCENARIO_SAT_OVER);

    // invalidate while the walker is held, then the tile misses
    freeze_walker();
    play_scenario(SCENARIO_INVAL_BEFORE);
    wait_groups();
    wait_core(100);
    set_enable(1'b0);
    cfg_expect(OP_WRITE, A_CTRL, 64'h2, ST_OK);
    lose_unreported();
    cfg_read_expect(A_CTRL, 64'd0);
    set_enable(1'b1);
    wait_ready();
    play_scenario(SCENARIO_INVAL_AFTER);
    wait_groups();
    release_walker();
    wait_quiet();
    check_scenario(SCENARIO_INVAL_AFTER);
    check_accounts("evict");
  endtask

  task automatic write_multiplier(input logic [49:0] mult);
    set_enable(1'b0);
    cfg_expect(OP_WRITE, A_HASH_MULT, {14'd0, mult}, ST_OK);
    cur_mult = mult;
    lose_unreported();
    forget_homes();
    cfg_read_expect(A_HASH_MULT, {14'd0, mult});
    set_enable(1'b1);
    wait_ready();
  endtask

  task automatic wait_reported(input logic [49:0] tiles [$], input string what);
    int waited;
    bit all_seen;
    wait_groups();
    waited = 0;
    do begin
      all_seen = 1'b1;
      foreach (tiles[index])
        if (!reports.exists(tiles[index]) || reports[tiles[index]] == 0)
          all_seen = 1'b0;
      if (!all_seen) begin
        @(posedge clk_core);
        waited++;
      end
    end while (!all_seen && waited < QUIET_CORE);
    if (!all_seen)
      fail($sformatf("%s: tiles not reported within two passes", what));
  endtask

  // Products one count below a carry into the set field, or at a borrow from
  // it, on every port and under five multipliers. A wrong partial-product bit
  // of any weight below the set field then moves the record to another set.
  task automatic test_hash();
    logic [49:0] mults [5];
    logic [49:0] tiles [$];
    logic [49:0] inverse;
    longint      serial;
    credit_delay_min = 2;
    credit_delay_max = 4;
    bring_up();
    mults = '{HASH_MULT_RESET, HASH_MULT_ALT, HASH_MULT_THIRD, HASH_MULT_TWO_ODD, HASH_MULT_TWO_EVEN};
    foreach (mults[index]) begin
      if (mults[index] != cur_mult)
        write_multiplier(mults[index]);
      inverse = inverse_of(mults[index]);
      if (inverse * mults[index] != 50'd1)
        fail($sformatf("no inverse found for multiplier %h", mults[index]));
      tiles.delete();
      for (int offset = 0; offset < 8; offset++) begin
        serial = offset < 4 ? (longint'(1) << 41) - 1 - offset : offset - 4;
        for (int port = 0; port < 4; port++)
          tiles.push_back(tile_for(port[0], 8'(8 * offset + port), serial, inverse));
        push_group(4'hF, with_reserved(tiles[4 * offset]), with_reserved(tiles[4 * offset + 1]),
                   with_reserved(tiles[4 * offset + 2]), with_reserved(tiles[4 * offset + 3]));
      end
      wait_reported(tiles, $sformatf("multiplier %h", mults[index]));
    end
    wait_quiet();
    check_accounts("hash");
  endtask

  task automatic test_merge();
    logic [49:0] tiles [$];
    credit_delay_min = 2;
    credit_delay_max = 4;
    bring_up();
    set_ring_size(16);
    freeze_walker();
    play_scenario(SCENARIO_MERGE);
    wait_groups();
    wait_core(100);
    release_walker();
    wait_quiet();
    check_scenario(SCENARIO_MERGE);

    // all four ports into one half, so its queue fills and the ports stall
    for (int set_index = 0; set_index < 192; set_index++)
      for (int way = 0; way < 3; way++)
        tiles.push_back(tile_for(1'b1, 8'h40 + 8'(set_index), 64'(6000 + way), MULT_INV_RESET));
    not_ready_cycles = 0;
    for (int index = 0; index < 500; index++) begin
      logic [63:0] r [4];
      for (int port = 0; port < 4; port++)
        r[port] = with_reserved(tiles[rnd_range(0, tiles.size() - 1)]);
      push_group(index % 7 == 3 ? 4'h5 : 4'hF, r[0], r[1], r[2], r[3]);
      if (index % 5 == 0)
        push_group(4'hF, r[1], r[1], r[1], r[3]);
    end
    wait_groups();
    $display("half queue full: %0d stalled cycles", not_ready_cycles);
    if (not_ready_cycles == 0)
      fail("all four ports into one half never stalled");
    wait_quiet();
    check_accounts("merge");
  endtask

  // ------------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------------

  task automatic check_hash_vectors();
    for (int index = 0; index < HASH_VECTORS; index++)
      if (place_of(HASH_VECTOR_TILE[index], HASH_VECTOR_MULT[index]) != HASH_VECTOR_PLACE[index])
        fail($sformatf("bench hash disagrees with the model on vector %0d", index));
  endtask

  initial begin
    int     seed;
    failed = 1'b0;
    core_cycle = 0;
    hub_cycle = 0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
    end
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    rst_core_n = 1'b0;
    rst_hub_n = 1'b0;
    smp_valid = 4'h0;
    for (int port = 0; port < 4; port++)
      smp_record[port] = 64'd0;
    hub_tx_credit = 1'b0;
    hub_rx_valid = 1'b0;
    hub_rx_data = 128'd0;
    cur_mult = HASH_MULT_RESET;
    old_mult = HASH_MULT_RESET;
    old_mult_allowed = 1'b0;
    old_epoch_until = 0.0;
    ring_size = 4096;
    driver_ring_size = 4096;
    ring_unset = 1'b1;
    ring_auto = 1'b1;
    ring_eager = 1'b0;
    credit_hold = 1'b0;
    credit_pulses = 0;
    credit_delay_min = 2;
    credit_delay_max = 4;
    next_tag = 8'h10;
    next_id = 0;
    stream_serial = 64'd1 << 20;
    change_round = 0;
    filler_serial = 64'd1 << 24;
    figure_pass_size = 0;
    largest_pass = 0;
    measure_passes = 1'b0;
    window_open = 1'b0;
    window_first = -1;
    stray_pending = 1'b0;
    reset_noise = 1'b0;
    expect_pass_zero = 1'b1;
    hub_reset_release_cycle = 0;
    link_up = 1'b0;
    rx_credits = 0;
    rx_credit_run = 0;
    rx_credits_since_reset = 0;
    rx_packet_since_reset = 1'b0;
    granted_total = 0;
    flits_total = 0;
    for (int index = 0; index < 64; index++)
      granted_at[index] = 0;
    producer = 13'd0;
    consumer_sent = 13'd0;
    consumer_acked = 13'd0;
    consumer_acked_cycle = 0;
    consumer_write_busy = 1'b0;
    pass_open = 1'b0;
    pass_seen = 1'b0;
    pass_number = 0;
    pass_rank = 0;
    pass_size = 0;
    pass_clean = 1'b0;
    after_hub_reset = 1'b0;
    unjustified_idle = 0;
    timestamp_known = 1'b0;
    timestamp_origin = 0;
    descriptors_total = 0;
    records_total = 0;
    window_records = 0;
    window_last = 0;
    not_ready_cycles = 0;
    last_descriptor_cycle = 0;
    last_descriptor_core = 0;
    group_driven = 1'b0;
    new_mult_pass_done = 1'b0;
    check_hash_vectors();

    fork
      begin
        wait_core(LIMIT_CORE);
        fail("watchdog");
      end
    join_none

    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "forwarding":  test_forwarding();
      "restage":     test_restage();
      "config":      test_config();
      "handoff":     test_handoff();
      "link":        test_link();
      "core_reset":  test_core_reset();
      "hub_reset":   test_hub_reset();
      "ring_hub_reset": test_ring_hub_reset();
      "ring_resize": test_ring_resize();
      "evict":       test_evict();
      "merge":       test_merge();
      "hash":        test_hash();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_hub(10);
    if (!failed) begin
      $display("run %s: %0d records, %0d descriptors, %0d core cycles", test_name, records_total,
               descriptors_total, core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
