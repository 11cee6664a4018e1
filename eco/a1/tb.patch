--- a/tb/pfu_tb.sv
+++ b/tb/pfu_tb.sv
@@ -204,6 +204,45 @@
   int          sweep_faults [logic [49:0]];
   int          sweep_reported [logic [49:0]];
 
+`ifdef PFU_A1
+  // faults that a directed run knows were dropped, owed no report
+  int          dropped [logic [49:0]];
+
+  // every descriptor of the current core epoch
+  typedef struct {
+    logic [49:0] tile;
+    logic [10:0] place;
+    int          pass;
+  } report_t;
+
+  report_t     report_log [$];
+
+  // The cycle in which a drop meets a write that clears RECORD_DROPPED can't
+  // be seen at the ports. A probe bound into the core registers gives the
+  // core cycle of each event, and a1_drop_clear uses it only to sort its
+  // trials. A flat netlist has no core registers module, so the probe is
+  // absent and that run fails. The A0 RTL has no drop input, so the probe
+  // sees no drop and that run fails as well.
+  bit          probe_bound = 1'b0;
+  longint      probe_drop;
+  longint      probe_clear;
+  int          probe_drops;
+
+  // The probe reaches inside the design, so only the project's own A1
+  // bench defines PFU_A1_PROBE. The sign-off bench leaves a1_drop_clear out.
+`ifdef PFU_A1_PROBE
+  bind pfu_core_regs pfu_tb_status_probe status_probe (
+    .clk            (clk),
+    .core_rst       (core_rst),
+    .cfg_valid      (cfg_valid),
+    .cfg_write      (cfg_write),
+    .cfg_address    (cfg_address),
+    .cfg_write_data (cfg_write_data),
+    .record_dropped (record_dropped)
+  );
+`endif
+`endif
+
   logic [49:0] cur_mult;
   logic [49:0] old_mult;
   bit          old_mult_allowed;
@@ -754,6 +793,16 @@
         fail($sformatf("pass %0d mixes old and new multipliers", pass));
     end
     pass_tiles.push_back(tile);
+`ifdef PFU_A1
+    begin
+      report_t item;
+      item.tile = tile;
+      item.place = {where, way};
+      item.pass = pass;
+      if (!old_epoch)
+        report_log.push_back(item);
+    end
+`endif
     if (pass_size > largest_pass)
       largest_pass = pass_size;
     pass_priority = rank_key;
@@ -1003,6 +1052,17 @@
         continue;
       if (reported[tile] > faults[tile])
         fail($sformatf("%s: tile %0h reported %0d of %0d faults", where, tile, reported[tile], faults[tile]));
+`ifdef PFU_A1
+      // A drop needs four other tiles staged in the set, so its set is
+      // already bounded. Known drops are checked here as well.
+      if (dropped.exists(tile)) begin
+        if (reported[tile] > faults[tile] - dropped[tile])
+          fail($sformatf("%s: tile %0h reported %0d, but %0d of its %0d faults were dropped", where, tile,
+                         reported[tile], dropped[tile], faults[tile]));
+        bounded++;
+        continue;
+      end
+`endif
       if (tile_home.exists(tile) && home_lossy.exists(tile_home[tile])) begin
         bounded++;
       end else if (reported[tile] < faults[tile] - lower_base[tile]) begin
@@ -1695,7 +1755,18 @@
 
     // Credits flow only for the read, then the ranker fills again behind them.
     credit_hold = 1'b0;
+`ifdef PFU_A1
+    // Random tiles fill sets whose ways are staged behind the held credits,
+    // so RECORD_DROPPED may be set as well.
+    begin
+      logic [63:0] status_value;
+      cfg_read(A_STATUS, status_value);
+      if (status_value[0] != 1'b1 || status_value[63:2] != 62'd0)
+        fail($sformatf("STATUS reads %0h after a saturated tile, expected 1 or 3", status_value));
+    end
+`else
     cfg_read_expect(A_STATUS, 64'd1);
+`endif
     credit_hold = 1'b1;
     while (groups_q.size() > 100)
       @(posedge clk_core);
@@ -2266,6 +2337,540 @@
     check_accounts("merge");
   endtask
 
+`ifdef PFU_A1
+  // ------------------------------------------------------------------------
+  // Revision A1 runs
+  // ------------------------------------------------------------------------
+
+  localparam logic [63:0] STATUS_SATURATED = 64'd1;
+  localparam logic [63:0] STATUS_DROPPED   = 64'd2;
+  localparam int          HOT_INTERVAL     = 32;
+
+  logic [49:0] hot_tiles [$];
+  bit          keep_hot = 1'b0;
+  bit          stream_drops = 1'b0;
+  longint      a1_serial = 64'd1 << 28;
+
+  task automatic new_tile(input bit half, input logic [7:0] set_index, output logic [49:0] tile);
+    a1_serial = a1_serial + 1;
+    tile = tile_for(half, set_index, a1_serial, MULT_INV_RESET);
+  endtask
+
+  // up to four tiles a group, in port order
+  task automatic push_tiles(input logic [49:0] tiles [$]);
+    logic [63:0] r [4];
+    logic [3:0]  valid;
+    for (int first = 0; first < tiles.size(); first += 4) begin
+      for (int port = 0; port < 4; port++) begin
+        valid[port] = first + port < tiles.size();
+        r[port] = valid[port] ? with_reserved(tiles[first + port]) : 64'd0;
+      end
+      push_group(valid, r[0], r[1], r[2], r[3]);
+    end
+  endtask
+
+  // the same tile on all four ports, merged into one record of four
+  task automatic push_count(input logic [49:0] tile, input int count);
+    for (int index = 0; index < count / 4; index++)
+      push_group(4'hF, with_reserved(tile), with_reserved(tile), with_reserved(tile), with_reserved(tile));
+    if (count % 4 != 0)
+      push_group(4'hF >> (4 - count % 4), with_reserved(tile), with_reserved(tile), with_reserved(tile), 64'd0);
+  endtask
+
+  // A staged way stays staged while its tile faults between two visits of
+  // its set, and two visits of one set are at least 256 reads of its lane
+  // apart.
+  always @(posedge clk_core)
+    if (keep_hot && core_cycle % HOT_INTERVAL == 0)
+      push_tiles(hot_tiles);
+
+  function automatic int last_report_pass(input logic [49:0] tile);
+    for (int index = report_log.size() - 1; index >= 0; index--)
+      if (report_log[index].tile == tile)
+        return report_log[index].pass;
+    return -1;
+  endfunction
+
+  task automatic expect_report(input logic [49:0] tile, input int count, input logic [10:0] place,
+                               input string what);
+    int total;
+    total = reported.exists(tile) ? reported[tile] : 0;
+    if (total != count)
+      fail($sformatf("%s: tile %0h reported %0d, expected %0d", what, tile, total, count));
+    else if (count != 0 && last_place[tile] != place)
+      fail($sformatf("%s: tile %0h at half %0d set %0h way %0d, expected way %0d", what, tile,
+                     last_place[tile][10], last_place[tile][9:2], last_place[tile][1:0], place[1:0]));
+  endtask
+
+  // one new tile on the given ports, merged into one dropped record
+  task automatic push_drop(input bit half, input logic [7:0] set_index, input logic [3:0] ports,
+                           output logic [49:0] tile);
+    new_tile(half, set_index, tile);
+    push_group(ports, ports[0] ? with_reserved(tile) : 64'd0, ports[1] ? with_reserved(tile) : 64'd0,
+               ports[2] ? with_reserved(tile) : 64'd0, ports[3] ? with_reserved(tile) : 64'd0);
+    dropped[tile] = $countones(ports);
+  endtask
+
+  task automatic settle();
+    wait_groups();
+    wait_core(100);
+  endtask
+
+  // Three sets hold staged and unstaged ways with the walker held. A miss
+  // must replace the unstaged way of lowest count, the lower way on a tie.
+  // The staged ways hold lower counts, so the A0 rule would take one of them.
+  task automatic test_a1_skip();
+    logic [7:0]  sets     [3];
+    bit          halves   [3];
+    logic [3:0]  staged   [3];
+    int          counts   [3][4];
+    int          victim   [3];
+    logic [49:0] first    [3][4];
+    logic [49:0] refill   [3][4];
+    logic [49:0] incoming [3];
+    logic [49:0] second;
+    logic [49:0] group_tiles [$];
+    logic [10:0] place;
+    int          lowest;
+    int          unstaged_pass;
+    int          staged_pass;
+    int          waited;
+    credit_delay_min = 2;
+    credit_delay_max = 4;
+    sets   = '{8'h21, 8'h22, 8'h23};
+    halves = '{1'b1, 1'b0, 1'b0};
+    staged = '{4'b0101, 4'b0111, 4'b1010};
+    counts = '{'{0, 2000, 0, 1500}, '{0, 0, 0, 2500}, '{1000, 0, 1000, 0}};
+    victim = '{3, 3, 0};
+    bring_up();
+    set_ring_size(16);
+
+    // four ways of each set at one edge, the staged ones kept faulting
+    hot_tiles.delete();
+    foreach (sets[index]) begin
+      group_tiles.delete();
+      for (int way = 0; way < 4; way++) begin
+        new_tile(halves[index], sets[index], first[index][way]);
+        group_tiles.push_back(first[index][way]);
+        if (staged[index][way])
+          hot_tiles.push_back(first[index][way]);
+      end
+      push_tiles(group_tiles);
+    end
+    keep_hot = 1'b1;
+
+    // The other ways are reported once, and the next visit invalidates
+    // them. A staged way reported in a later pass shows that visit.
+    foreach (sets[index]) begin
+      group_tiles.delete();
+      for (int way = 0; way < 4; way++)
+        group_tiles.push_back(first[index][way]);
+      wait_reported(group_tiles, $sformatf("first tiles of set %0h", sets[index]));
+      unstaged_pass = -1;
+      for (int way = 0; way < 4; way++)
+        if (!staged[index][way] && last_report_pass(first[index][way]) > unstaged_pass)
+          unstaged_pass = last_report_pass(first[index][way]);
+      waited = 0;
+      do begin
+        staged_pass = -1;
+        for (int way = 0; way < 4; way++)
+          if (staged[index][way] && last_report_pass(first[index][way]) > staged_pass)
+            staged_pass = last_report_pass(first[index][way]);
+        if (staged_pass <= unstaged_pass) begin
+          @(posedge clk_core);
+          waited++;
+        end
+      end while (staged_pass <= unstaged_pass && waited < QUIET_CORE);
+      if (staged_pass <= unstaged_pass)
+        fail($sformatf("set %0h not visited again within two passes", sets[index]));
+    end
+
+    // hold the walker, then stop the staged tiles
+    freeze_walker();
+    keep_hot = 1'b0;
+    settle();
+
+    // unstaged ways with counts above any staged way
+    foreach (sets[index])
+      for (int way = 0; way < 4; way++)
+        if (!staged[index][way]) begin
+          new_tile(halves[index], sets[index], refill[index][way]);
+          push_count(refill[index][way], counts[index][way]);
+        end
+    settle();
+    foreach (sets[index]) begin
+      lowest = 4096;
+      for (int way = 0; way < 4; way++)
+        if (!staged[index][way] && counts[index][way] < lowest)
+          lowest = counts[index][way];
+      for (int way = 0; way < 4; way++)
+        if (staged[index][way] && faults[first[index][way]] - reported[first[index][way]] >= lowest)
+          fail($sformatf("set %0h way %0d may hold a count of %0d, not below the unstaged %0d", sets[index],
+                         way, faults[first[index][way]] - reported[first[index][way]], lowest));
+    end
+
+    // a miss in every set, and a second miss right behind the first in set 0x21
+    group_tiles.delete();
+    foreach (sets[index]) begin
+      new_tile(halves[index], sets[index], incoming[index]);
+      group_tiles.push_back(incoming[index]);
+    end
+    new_tile(halves[0], sets[0], second);
+    push_tiles(group_tiles);
+    push_group(4'h2, 64'd0, with_reserved(second), 64'd0, 64'd0);
+    settle();
+    cfg_read_expect(A_STATUS, 64'd0);
+    release_walker();
+    wait_quiet();
+
+    foreach (sets[index]) begin
+      for (int way = 0; way < 4; way++) begin
+        place = {halves[index], sets[index], 2'(way)};
+        if (staged[index][way]) begin
+          expect_report(first[index][way], faults[first[index][way]], place, "staged way");
+        end else begin
+          expect_report(first[index][way], 1, place, "first tile of an unstaged way");
+          if (way == victim[index])
+            expect_report(refill[index][way], 0, place, "victim");
+          else
+            expect_report(refill[index][way], counts[index][way], place, "unstaged way kept");
+        end
+      end
+      place = {halves[index], sets[index], 2'(victim[index])};
+      if (index == 0) begin
+        expect_report(incoming[index], 0, place, "miss replaced by the miss behind it");
+        expect_report(second, 1, place, "second miss");
+      end else begin
+        expect_report(incoming[index], 1, place, "miss");
+      end
+    end
+    cfg_read_expect(A_STATUS, 64'd0);
+    check_accounts("a1_skip");
+  endtask
+
+  task automatic push_drop_group(input logic [7:0] sets [2]);
+    logic [49:0] tiles [4];
+    for (int port = 0; port < 4; port++) begin
+      new_tile(port[0], sets[port % 2], tiles[port]);
+      dropped[tiles[port]] = 1;
+    end
+    push_group(4'hF, with_reserved(tiles[0]), with_reserved(tiles[1]), with_reserved(tiles[2]),
+               with_reserved(tiles[3]));
+  endtask
+
+  // One set of each half with four staged ways, the walker held. Misses
+  // into them are dropped and never reported, and STATUS.RECORD_DROPPED
+  // is sticky and clears only by a one written to it.
+  task automatic test_a1_drop();
+    logic [7:0]  sets [2];
+    logic [49:0] hot  [2][4];
+    logic [49:0] group_tiles [$];
+    logic [49:0] tile;
+    logic [49:0] saturated;
+    longint      records_before;
+    credit_delay_min = 2;
+    credit_delay_max = 4;
+    sets = '{8'h31, 8'h32};
+    bring_up();
+    set_ring_size(16);
+
+    // four ways of each set, staged by the walker and kept faulting
+    hot_tiles.delete();
+    for (int half = 0; half < 2; half++) begin
+      group_tiles.delete();
+      for (int way = 0; way < 4; way++) begin
+        new_tile(half[0], sets[half], hot[half][way]);
+        group_tiles.push_back(hot[half][way]);
+        hot_tiles.push_back(hot[half][way]);
+      end
+      push_tiles(group_tiles);
+    end
+    keep_hot = 1'b1;
+    wait_reported(hot_tiles, "tiles of the full sets");
+    freeze_walker();
+    keep_hot = 1'b0;
+    settle();
+    cfg_read_expect(A_STATUS, 64'd0);
+
+    // one record, then sticky against reads, zero and the other bit
+    push_drop(1'b1, sets[1], 4'h4, tile);
+    settle();
+    cfg_read_expect(A_STATUS, STATUS_DROPPED);
+    wait_core(500);
+    cfg_read_expect(A_STATUS, STATUS_DROPPED);
+    cfg_expect(OP_WRITE, A_STATUS, 64'd0, ST_OK);
+    cfg_read_expect(A_STATUS, STATUS_DROPPED);
+    cfg_expect(OP_WRITE, A_STATUS, STATUS_SATURATED, ST_OK);
+    cfg_read_expect(A_STATUS, STATUS_DROPPED);
+    cfg_expect(OP_WRITE, A_STATUS, STATUS_DROPPED, ST_OK);
+    cfg_read_expect(A_STATUS, 64'd0);
+
+    // a merged pair in half 0 beside a hit on the same set
+    new_tile(1'b0, sets[0], tile);
+    push_group(4'h7, with_reserved(tile), with_reserved(hot[0][1]), with_reserved(tile), 64'd0);
+    dropped[tile] = 2;
+    settle();
+    cfg_read_expect(A_STATUS, STATUS_DROPPED);
+    cfg_expect(OP_WRITE, A_STATUS, STATUS_DROPPED, ST_OK);
+    cfg_read_expect(A_STATUS, 64'd0);
+
+    // both bits set, each cleared by its own one only
+    new_tile(1'b0, 8'h33, saturated);
+    push_count(saturated, 4095);
+    settle();
+    cfg_read_expect(A_STATUS, STATUS_SATURATED);
+    push_drop(1'b0, sets[0], 4'h1, tile);
+    settle();
+    cfg_read_expect(A_STATUS, STATUS_SATURATED | STATUS_DROPPED);
+    cfg_expect(OP_WRITE, A_STATUS, STATUS_DROPPED, ST_OK);
+    cfg_read_expect(A_STATUS, STATUS_SATURATED);
+    push_drop(1'b1, sets[1], 4'h8, tile);
+    settle();
+    cfg_read_expect(A_STATUS, STATUS_SATURATED | STATUS_DROPPED);
+    cfg_expect(OP_WRITE, A_STATUS, STATUS_SATURATED, ST_OK);
+    cfg_read_expect(A_STATUS, STATUS_DROPPED);
+    cfg_expect(OP_WRITE, A_STATUS, STATUS_SATURATED | STATUS_DROPPED, ST_OK);
+    cfg_read_expect(A_STATUS, 64'd0);
+
+    // Drops on every port run before, across and after a clear. The cycle
+    // in which the clear meets a drop can't be seen at the ports, but every
+    // drop taken after the response sets the bit again.
+    stream_drops = 1'b1;
+    fork
+      while (stream_drops) begin
+        if (groups_q.size() < 2)
+          push_drop_group(sets);
+        @(posedge clk_core);
+      end
+    join_none
+    wait_core(200);
+    cfg_expect(OP_WRITE, A_STATUS, STATUS_DROPPED, ST_OK);
+    records_before = records_total;
+    while (records_total - records_before < 64)
+      @(posedge clk_core);
+    stream_drops = 1'b0;
+    settle();
+    cfg_read_expect(A_STATUS, STATUS_DROPPED);
+
+    // nothing dropped is reported, the staged tiles lose nothing
+    release_walker();
+    wait_quiet();
+    cfg_read_expect(A_STATUS, STATUS_DROPPED);
+    for (int half = 0; half < 2; half++)
+      for (int way = 0; way < 4; way++)
+        expect_report(hot[half][way], faults[hot[half][way]], {half[0], sets[half], 2'(way)}, "staged way");
+    foreach (dropped[tile_dropped])
+      expect_report(tile_dropped, 0, 11'd0, "dropped record");
+    expect_report(saturated, 4095, {1'b0, 8'h33, 2'd0}, "saturated tile");
+    cfg_expect(OP_WRITE, A_STATUS, STATUS_DROPPED, ST_OK);
+    cfg_read_expect(A_STATUS, 64'd0);
+    check_accounts("a1_drop");
+  endtask
+
+  // One record dropped per trial. With an offset of zero the record and the
+  // clear of RECORD_DROPPED leave the bench together, and each step moves
+  // the record one core cycle later. The bit must end set unless the drop
+  // came before the clear.
+  task automatic drop_clear_trial(input int offset, input bit half, input logic [7:0] set_index,
+                                  input int port, output int order);
+    logic [49:0] tile;
+    logic [63:0] value;
+    logic [63:0] expected;
+    logic [1:0]  status;
+    int          id;
+    string       when;
+    wait_cfg_idle();
+    @(posedge clk_core);
+    probe_drop = -1;
+    probe_clear = -1;
+    probe_drops = 0;
+    if (offset < 0) begin
+      push_drop(half, set_index, 4'h1 << port, tile);
+      wait_core(-offset);
+      cfg_post(OP_WRITE, A_STATUS, STATUS_DROPPED, 4'b0001, 1'b0, 64'd0, id);
+    end else begin
+      cfg_post(OP_WRITE, A_STATUS, STATUS_DROPPED, 4'b0001, 1'b0, 64'd0, id);
+      push_idle(offset);
+      push_drop(half, set_index, 4'h1 << port, tile);
+    end
+    wait_groups();
+    cfg_wait(id, status, value);
+    wait_core(20);
+    if (probe_clear < 0)
+      fail($sformatf("offset %0d: the clear never reached the core registers", offset));
+    if (probe_drops != 1)
+      fail($sformatf("offset %0d: %0d drops reached the core registers, expected 1", offset, probe_drops));
+    order = probe_drop < probe_clear ? -1 : (probe_drop == probe_clear ? 0 : 1);
+    when = order < 0 ? "before" : (order == 0 ? "in the cycle of" : "after");
+    expected = order < 0 ? 64'd0 : STATUS_DROPPED;
+    cfg_read(A_STATUS, value);
+    if (value != expected)
+      fail($sformatf("drop %s the clear (offset %0d, half %0d): STATUS reads %0h, expected %0h", when, offset,
+                     half, value, expected));
+  endtask
+
+  // Staged sets in both halves with the walker held. Each round moves the
+  // record across the clear one core cycle at a time, until enough trials
+  // have put the drop and the clear in one cycle.
+  task automatic test_a1_drop_clear();
+    localparam int FIRST  = -4;
+    localparam int LAST   = 11;
+    localparam int ROUNDS = 8;
+    localparam int WANTED = 4;
+    logic [7:0]  sets [2];
+    logic [49:0] hot  [2][4];
+    logic [49:0] group_tiles [$];
+    int          order;
+    int          early;
+    int          coincident;
+    int          late;
+    int          trials;
+    credit_delay_min = 2;
+    credit_delay_max = 4;
+    sets = '{8'h36, 8'h37};
+    bring_up();
+    set_ring_size(16);
+    if (!probe_bound)
+      fail("no probe in the core registers, so a drop in the cycle of a clear can't be found");
+
+    // four staged ways in a set of each half
+    hot_tiles.delete();
+    for (int half = 0; half < 2; half++) begin
+      group_tiles.delete();
+      for (int way = 0; way < 4; way++) begin
+        new_tile(half[0], sets[half], hot[half][way]);
+        group_tiles.push_back(hot[half][way]);
+        hot_tiles.push_back(hot[half][way]);
+      end
+      push_tiles(group_tiles);
+    end
+    keep_hot = 1'b1;
+    wait_reported(hot_tiles, "tiles of the full sets");
+    freeze_walker();
+    keep_hot = 1'b0;
+    settle();
+    cfg_read_expect(A_STATUS, 64'd0);
+
+    // sweeps across the clear, alternating halves
+    early = 0;
+    coincident = 0;
+    late = 0;
+    trials = 0;
+    for (int round = 0; round < ROUNDS && coincident < WANTED; round++) begin
+      for (int offset = FIRST; offset <= LAST; offset++) begin
+        drop_clear_trial(offset, round[0], sets[round % 2], trials % 4, order);
+        trials++;
+        if (order < 0)
+          early++;
+        else if (order == 0)
+          coincident++;
+        else
+          late++;
+      end
+    end
+    $display("a1_drop_clear: %0d trials, drop before the clear in %0d, in its cycle in %0d, after it in %0d",
+             trials, early, coincident, late);
+    if (coincident < WANTED)
+      fail($sformatf("a drop met the clear in its cycle in %0d of %0d trials, %0d needed", coincident, trials, WANTED));
+    if (early == 0 || late == 0)
+      fail("the trials did not cross the clear");
+
+    // nothing dropped is reported, the staged tiles lose nothing
+    release_walker();
+    wait_quiet();
+    for (int half = 0; half < 2; half++)
+      for (int way = 0; way < 4; way++)
+        expect_report(hot[half][way], faults[hot[half][way]], {half[0], sets[half], 2'(way)}, "staged way");
+    foreach (dropped[tile_dropped])
+      expect_report(tile_dropped, 0, 11'd0, "dropped record");
+    check_accounts("a1_drop_clear");
+  endtask
+
+  // New tiles stream into one set while the walker runs, so a record of the
+  // set follows each of its visits. A visit stages the ways it hands over,
+  // no later record may take them, and the next visit invalidates them, so
+  // the ways reported for the set in consecutive passes never overlap. A
+  // tile of the other half faults throughout, so every walk is a numbered
+  // pass.
+  task automatic test_a1_forward();
+    localparam logic [7:0] STREAM_SET = 8'h45;
+    localparam int         PASSES     = 12;
+    logic [49:0] clock_tile;
+    logic [49:0] tile;
+    logic [49:0] group_tiles [$];
+    logic [3:0]  ways [int];
+    bit          clock_pass [int];
+    int          first_pass;
+    int          stream_last;
+    int          full;
+    int          groups;
+    credit_delay_min = 2;
+    credit_delay_max = 4;
+    bring_up();
+    new_tile(1'b0, 8'h10, clock_tile);
+
+    // four ways at one edge, then a new tile on every port
+    group_tiles.delete();
+    for (int way = 0; way < 4; way++) begin
+      new_tile(1'b1, STREAM_SET, tile);
+      group_tiles.push_back(tile);
+    end
+    push_tiles(group_tiles);
+    groups = 0;
+    while (!reports.exists(clock_tile) || reports[clock_tile] < PASSES) begin
+      if (groups_q.size() < 4) begin
+        group_tiles.delete();
+        for (int port = 0; port < 4; port++) begin
+          if (port == 3 && groups % 4 == 0) begin
+            group_tiles.push_back(clock_tile);
+          end else begin
+            new_tile(1'b1, STREAM_SET, tile);
+            group_tiles.push_back(tile);
+          end
+        end
+        push_tiles(group_tiles);
+        groups++;
+      end
+      @(posedge clk_core);
+    end
+    stream_last = last_report_pass(clock_tile);
+    wait_quiet();
+
+    // ways of the set by pass
+    first_pass = -1;
+    foreach (report_log[index]) begin
+      if (report_log[index].tile == clock_tile) begin
+        clock_pass[report_log[index].pass] = 1'b1;
+        if (first_pass < 0)
+          first_pass = report_log[index].pass;
+      end else if (report_log[index].place[10:2] == {1'b1, STREAM_SET}) begin
+        if (!ways.exists(report_log[index].pass))
+          ways[report_log[index].pass] = 4'd0;
+        ways[report_log[index].pass] |= 4'd1 << report_log[index].place[1:0];
+      end
+    end
+    if (ways.size() < PASSES / 3)
+      fail($sformatf("set %0h reported in only %0d passes", STREAM_SET, ways.size()));
+    for (int pass = first_pass; pass <= stream_last; pass++)
+      if (!clock_pass.exists(pass))
+        fail($sformatf("pass %0d without the tile that faults throughout", pass));
+    full = 0;
+    foreach (ways[pass]) begin
+      if (ways.exists(pass + 1) && (ways[pass] & ways[pass + 1]) != 4'd0)
+        fail($sformatf("ways %b of set %0h reported in pass %0d and again in pass %0d", ways[pass] & ways[pass + 1],
+                       STREAM_SET, pass, pass + 1));
+      if (ways[pass] == 4'hF && pass < stream_last)
+        full++;
+    end
+    $display("a1_forward: %0d groups, set reported in %0d passes, all four ways staged in %0d", groups,
+             ways.size(), full);
+
+    // four staged ways with records behind them drop records
+    cfg_read_expect(A_STATUS, full > 0 ? STATUS_DROPPED : 64'd0);
+    check_accounts("a1_forward");
+  endtask
+`endif
+
   // ------------------------------------------------------------------------
   // Run selection
   // ------------------------------------------------------------------------
@@ -2379,6 +2984,12 @@
       "evict":       test_evict();
       "merge":       test_merge();
       "hash":        test_hash();
+`ifdef PFU_A1
+      "a1_skip":     test_a1_skip();
+      "a1_drop":     test_a1_drop();
+      "a1_drop_clear": test_a1_drop_clear();
+      "a1_forward":  test_a1_forward();
+`endif
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     wait_hub(10);
@@ -2391,3 +3002,34 @@
   end
 
 endmodule
+
+`ifdef PFU_A1_PROBE
+// ==========================================================================
+// Core register probe of the A1 bench
+// ==========================================================================
+
+module pfu_tb_status_probe (
+  input logic        clk,
+  input logic        core_rst,
+  input logic        cfg_valid,
+  input logic        cfg_write,
+  input logic [7:0]  cfg_address,
+  input logic [63:0] cfg_write_data,
+  input logic [1:0]  record_dropped
+);
+
+  initial pfu_tb.probe_bound = 1'b1;
+
+  always @(posedge clk) begin
+    if (!core_rst) begin
+      if (record_dropped != 2'd0) begin
+        pfu_tb.probe_drop = pfu_tb.core_cycle;
+        pfu_tb.probe_drops++;
+      end
+      if (cfg_valid && cfg_write && cfg_address == 8'h01 && cfg_write_data[1])
+        pfu_tb.probe_clear = pfu_tb.core_cycle;
+    end
+  end
+
+endmodule
+`endif
