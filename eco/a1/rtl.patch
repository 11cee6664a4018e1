--- a/rtl/pfu_core_regs.v
+++ b/rtl/pfu_core_regs.v
@@ -17,6 +17,7 @@
   output [63:0] cfg_read_data,
 
   input  [1:0]  count_saturated,
+  input  [1:0]  record_dropped,
   output        enable,
   output [49:0] hash_mult,
 
@@ -45,6 +46,7 @@
 
   reg        enable_q;
   reg        saturated_q;
+  reg        dropped_q;
   reg [48:0] hash_q;
   reg [48:0] hash_next;
   reg        hash_write;
@@ -67,9 +69,8 @@
   wire hash_refused  = enable_q;
   wire start_sweep   = (ctrl_sweep & ~ctrl_refused) | (cfg_valid & cfg_write & is_hash & ~hash_refused);
 
-  // STATUS bit 1 is reserved for the dropped-record flag and reads as zero.
   wire [63:0] read_value = is_ctrl   ? {63'd0, enable_q} :
-                           is_status ? {62'd0, 1'b0, saturated_q} :
+                           is_status ? {62'd0, dropped_q, saturated_q} :
                            is_hash   ? {14'd0, hash_q, 1'b1} :
                                        64'd0;
 
@@ -77,6 +78,7 @@
     if (core_rst) begin
       enable_q    <= 1'b0;
       saturated_q <= 1'b0;
+      dropped_q   <= 1'b0;
       hash_q      <= HASH_MULT_RESET;
       hash_next   <= HASH_MULT_RESET;
       hash_write  <= 1'b0;
@@ -86,12 +88,17 @@
     end else begin
       done_q <= 1'b0;
 
-      // Saturation wins over a clear in the same cycle
+      // Setting wins over a clear in the same cycle
       if (|count_saturated) begin
         saturated_q <= 1'b1;
       end else if (cfg_valid && cfg_write && is_status && cfg_write_data[0]) begin
         saturated_q <= 1'b0;
       end
+      if (|record_dropped) begin
+        dropped_q <= 1'b1;
+      end else if (cfg_valid && cfg_write && is_status && cfg_write_data[1]) begin
+        dropped_q <= 1'b0;
+      end
 
       if (cfg_valid) begin
         read_data_q <= 64'd0;
--- a/rtl/pfu_lane.v
+++ b/rtl/pfu_lane.v
@@ -29,6 +29,7 @@
   output         busy,
   output [2:0]   claim_release,
   output         count_saturated,
+  output         record_dropped,
 
   output [3:0]   handoff_valid,
   output [7:0]   handoff_set,
@@ -303,13 +304,24 @@
   // L3: record victim and count
   // ------------------------------------------------------------------------
 
-  // The staged bits of the fixed-up ways sit beside the victim choice on purpose.
+  // A staged way loses to every unstaged way. Among staged ways the order is
+  // the ring 0 over 1 over 2 over 3 over 0, which costs one gate a bit, and
+  // with all four staged it leaves no way lowest, so the record writes nothing.
+  wire [5:0] victim_order;
+
+  assign victim_order[0] =  fix_staged[1] | (~fix_staged[0] & fix_order[0]);
+  assign victim_order[1] =  fix_staged[2] | (~fix_staged[0] & fix_order[1]);
+  assign victim_order[2] = ~fix_staged[0] & ( fix_staged[3] | fix_order[2]);
+  assign victim_order[3] =  fix_staged[2] | (~fix_staged[1] & fix_order[3]);
+  assign victim_order[4] =  fix_staged[3] | (~fix_staged[1] & fix_order[4]);
+  assign victim_order[5] =  fix_staged[3] | (~fix_staged[2] & fix_order[5]);
+
   wire [3:0] lowest;
 
-  assign lowest[0] =  fix_order[0] &  fix_order[1] &  fix_order[2];
-  assign lowest[1] = ~fix_order[0] &  fix_order[3] &  fix_order[4];
-  assign lowest[2] = ~fix_order[1] & ~fix_order[3] &  fix_order[5];
-  assign lowest[3] = ~fix_order[2] & ~fix_order[4] & ~fix_order[5];
+  assign lowest[0] =  victim_order[0] &  victim_order[1] &  victim_order[2];
+  assign lowest[1] = ~victim_order[0] &  victim_order[3] &  victim_order[4];
+  assign lowest[2] = ~victim_order[1] & ~victim_order[3] &  victim_order[5];
+  assign lowest[3] = ~victim_order[2] & ~victim_order[4] & ~victim_order[5];
 
   wire [3:0] free_way;
 
@@ -342,6 +354,9 @@
   wire [11:0] new_count  = any_hit ? hit_sum : {9'd0, update_multiplicity};
   wire [63:0] record_entry = {hit_staged, 1'b1, new_count, update_tile};
 
+  // Staged ways are always valid, so four of them leave no free way.
+  assign record_dropped = update_record & ~any_hit & (&fix_staged);
+
   // ------------------------------------------------------------------------
   // L3: walker visit
   // ------------------------------------------------------------------------
--- a/rtl/pfu_table.v
+++ b/rtl/pfu_table.v
@@ -58,6 +58,7 @@
   wire [2:0]  claim_release0;
   wire [2:0]  claim_release1;
   wire [1:0]  count_saturated;
+  wire [1:0]  record_dropped;
   wire        sweep_write;
   wire [7:0]  sweep_set;
   wire        sweeping;
@@ -91,6 +92,7 @@
     .busy              (lane_busy[0]),
     .claim_release     (claim_release0),
     .count_saturated   (count_saturated[0]),
+    .record_dropped    (record_dropped[0]),
     .handoff_valid     (handoff0_valid),
     .handoff_set       (handoff0_set),
     .handoff_entry     (handoff0_entry)
@@ -116,6 +118,7 @@
     .busy              (lane_busy[1]),
     .claim_release     (claim_release1),
     .count_saturated   (count_saturated[1]),
+    .record_dropped    (record_dropped[1]),
     .handoff_valid     (handoff1_valid),
     .handoff_set       (handoff1_set),
     .handoff_entry     (handoff1_entry)
@@ -170,6 +173,7 @@
     .cfg_status      (cfg_status),
     .cfg_read_data   (cfg_read_data),
     .count_saturated (count_saturated),
+    .record_dropped  (record_dropped),
     .enable          (enable),
     .hash_mult       (hash_mult),
     .config_request  (config_request),
