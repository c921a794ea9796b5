diff -ruN a/rtl/engine.sv b/rtl/engine.sv
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -102,6 +102,11 @@
   logic              load_pop;
   logic [255:0]      load_data;
   logic [9:0]        load_address;
+  logic              load_push;
+  logic              load_held_valid;
+  logic [9:0]        load_held_address;
+  logic              candidate_held_valid;
+  logic [3:0]        candidate_held_tag;
   logic              survivor_valid;
   logic              survivor_space;
   logic [63:0]       survivor_data;
@@ -137,6 +142,8 @@
     .candidate_pop(candidate_pop),
     .candidate_data(candidate_data),
     .candidate_last(candidate_last),
+    .candidate_held_valid(candidate_held_valid),
+    .candidate_held_tag(candidate_held_tag),
     .query_valid(query_valid),
     .query_ready(query_ready),
     .query_data(query_data),
@@ -145,6 +152,9 @@
     .load_pop(load_pop),
     .load_data(load_data),
     .load_address(load_address),
+    .load_push(load_push),
+    .load_held_valid(load_held_valid),
+    .load_held_address(load_held_address),
     .surv_valid(surv_valid),
     .surv_ready(surv_ready),
     .surv_data(surv_data),
@@ -160,6 +170,8 @@
   logic [1:0][31:0] query_sum;
   logic [QUERY_SLOTS-1:0][31:0] slot_sum;
   logic             threshold_settling;
+  logic [QUERY_SLOTS-1:0] slot_settling;
+  logic [QUERY_SLOTS-1:0] load_pending;
   logic [1:0][3:0]  query_slot;
   logic [1:0][31:0] query_threshold;
   logic             open_query;
@@ -205,6 +217,8 @@
     .candidate_pop(candidate_pop),
     .query_sum(query_sum),
     .slot_sum(slot_sum),
+    .slot_settling(slot_settling),
+    .load_pending(load_pending),
     .open_query(open_query),
     .open_qid(open_qid),
     .open_slot(open_slot),
@@ -249,8 +263,17 @@
     .load_valid(load_valid),
     .load_address(load_address),
     .load_pop(load_pop),
+    .load_held_valid(load_held_valid),
+    .load_held_address(load_held_address),
+    .load_push(load_push),
+    .candidate_valid(candidate_valid),
+    .candidate_tag(candidate_data[31:28]),
+    .candidate_held_valid(candidate_held_valid),
+    .candidate_held_tag(candidate_held_tag),
+    .candidate_pop(candidate_pop),
     .query_live(query_live),
     .query_slot(query_slot),
+    .load_pending(load_pending),
     .load_write(load_write),
     .load_select(load_select),
     .load_row(load_row),
@@ -280,6 +303,7 @@
     .threshold(threshold),
     .margin(margin),
     .settling(threshold_settling),
+    .slot_settling(slot_settling),
     .slot_sum(slot_sum),
     .open_query(open_query),
     .open_qid(open_qid),
diff -ruN a/rtl/engine_foot.sv b/rtl/engine_foot.sv
--- a/rtl/engine_foot.sv
+++ b/rtl/engine_foot.sv
@@ -34,6 +34,8 @@
   input  logic              candidate_pop,
   output logic [63:0]       candidate_data,
   output logic              candidate_last,
+  output logic              candidate_held_valid,
+  output logic [3:0]        candidate_held_tag,
 
   // Query load
   input  logic              query_valid,
@@ -44,6 +46,9 @@
   input  logic              load_pop,
   output logic [255:0]      load_data,
   output logic [9:0]        load_address,
+  output logic              load_push,
+  output logic              load_held_valid,
+  output logic [9:0]        load_held_address,
 
   // Survivor output
   output logic              surv_valid,
@@ -91,10 +96,14 @@
     .in_data({request_tag, request_address}),
     .out_valid(rd_req_valid),
     .out_ready(rd_req_ready),
-    .out_data({rd_req_tag, rd_req_addr})
+    .out_data({rd_req_tag, rd_req_addr}),
+    .held_valid(),
+    .held_data()
   );
 
   // Candidates
+  logic [64:0] candidate_held;
+
   engine_skid_buffer #(
     .WIDTH(65)
   ) u_candidate (
@@ -108,10 +117,16 @@
     .in_data({cand_last, cand_data}),
     .out_valid(candidate_valid),
     .out_ready(candidate_pop),
-    .out_data({candidate_last, candidate_data})
+    .out_data({candidate_last, candidate_data}),
+    .held_valid(candidate_held_valid),
+    .held_data(candidate_held)
   );
 
+  assign candidate_held_tag = candidate_held[31:28];
+
   // Query loads
+  logic [265:0] load_held;
+
   engine_skid_buffer #(
     .WIDTH(266)
   ) u_load (
@@ -125,9 +140,14 @@
     .in_data({query_addr, query_data}),
     .out_valid(load_valid),
     .out_ready(load_pop),
-    .out_data({load_address, load_data})
+    .out_data({load_address, load_data}),
+    .held_valid(load_held_valid),
+    .held_data(load_held)
   );
 
+  assign load_held_address = load_held[265:256];
+  assign load_push = query_valid & query_ready;
+
   // Survivors
   engine_skid_buffer #(
     .WIDTH(65)
@@ -142,7 +162,9 @@
     .in_data({survivor_last, survivor_data}),
     .out_valid(surv_valid),
     .out_ready(surv_ready),
-    .out_data({surv_last, surv_data})
+    .out_data({surv_last, surv_data}),
+    .held_valid(),
+    .held_data()
   );
 
   // Count words sent a cycle late, off the input budget
diff -ruN a/rtl/engine_intake.sv b/rtl/engine_intake.sv
--- a/rtl/engine_intake.sv
+++ b/rtl/engine_intake.sv
@@ -14,6 +14,8 @@
   // Threshold sums of the live queries
   input  logic [1:0][31:0] query_sum,
   input  logic [QUERY_SLOTS-1:0][31:0] slot_sum,
+  input  logic [QUERY_SLOTS-1:0] slot_settling,
+  input  logic [QUERY_SLOTS-1:0] load_pending,
   output logic        open_query,
   output logic        open_qid,
   output logic [3:0]  open_slot,
@@ -79,6 +81,8 @@
   logic [31:0] coarse_flushed;
   logic        coarse_nan;
   logic        continues;
+  logic        load_ends_open;
+  logic        open_blocked;
   logic        new_qid;
   logic        can_open;
   logic        candidate_qid;
@@ -94,8 +98,17 @@
 
   // Choose the query
   assign continues = open_valid & (tag == open_slot_reg);
+
+  // End the open query when a load waits for its slot and no candidate of the query waits
+  // at the head. Without this, a sender that ends queries by a change of tag and loads
+  // the next tables first would wait for ever on the held load.
+  assign load_ends_open = open_valid & load_pending[open_slot_reg] & ~(candidate_valid & (tag == open_slot_reg));
   assign new_qid = query_live[queue_qid] ? ~queue_qid : queue_qid;
   assign can_open = ~(query_live[0] & query_live[1]);
+
+  // Hold a candidate that would open a query while its slot takes an earlier load or a
+  // new threshold, so the query reads one table and one threshold
+  assign open_blocked = tag_valid & (load_pending[tag] | slot_settling[tag]);
   assign candidate_qid = continues ? open_qid_reg : new_qid;
 
   // Reject a NaN, or a distance above threshold plus margin. The candidate that opens a
@@ -110,7 +123,7 @@
 
   // Take the candidate
   assign stage_free = ~issue_valid | issue;
-  assign accept = tag_valid & (continues | can_open) & (rejected | stage_free);
+  assign accept = tag_valid & (continues | (can_open & ~open_blocked)) & (rejected | stage_free);
   assign candidate_pop = candidate_valid & (~tag_valid | accept);
   assign take = candidate_valid & accept;
 
@@ -120,7 +133,7 @@
 
   // Flag a NaN as it is taken. A NaN is always rejected, so it is taken whenever its
   // query can go on or open; leaving out the compare keeps this off the late path.
-  assign error_candidate_nan = candidate_valid & tag_valid & (continues | can_open) & coarse_nan;
+  assign error_candidate_nan = candidate_valid & tag_valid & (continues | (can_open & ~open_blocked)) & coarse_nan;
 
   // Flag a candidate held because both query contexts are live, whatever the read path
   assign error_query_held = candidate_valid & tag_valid & ~continues & ~can_open;
@@ -137,6 +150,8 @@
       if (take) begin
         open_valid <= ~candidate_last;
         open_qid_reg <= candidate_qid;
+      end else if (load_ends_open) begin
+        open_valid <= 1'b0;
       end
       for (int q = 0; q < 2; q++) begin
         if (handoff && (queue_qid == 1'(q)))
@@ -147,6 +162,8 @@
         end
         if (take && open_valid && (open_qid_reg == 1'(q)) && (candidate_last || !continues))
           query_ended[q] <= 1'b1;
+        if (load_ends_open && (open_qid_reg == 1'(q)))
+          query_ended[q] <= 1'b1;
       end
       if (handoff)
         queue_qid <= ~queue_qid;
diff -ruN a/rtl/engine_query_load.sv b/rtl/engine_query_load.sv
--- a/rtl/engine_query_load.sv
+++ b/rtl/engine_query_load.sv
@@ -4,42 +4,117 @@
 (
   input  logic        clk,
   input  logic        reset,
+
+  // Load port buffer: the head, the entry behind it and the port's push
   input  logic        load_valid,
   input  logic [9:0]  load_address,
   output logic        load_pop,
+  input  logic        load_held_valid,
+  input  logic [9:0]  load_held_address,
+  input  logic        load_push,
+
+  // Candidate port buffer
+  input  logic        candidate_valid,
+  input  logic [3:0]  candidate_tag,
+  input  logic        candidate_held_valid,
+  input  logic [3:0]  candidate_held_tag,
+  input  logic        candidate_pop,
+
   input  logic [1:0]  query_live,
   input  logic [1:0][3:0] query_slot,
+  output logic [QUERY_SLOTS-1:0] load_pending,
   output logic        load_write,
   output logic [2:0]  load_select,
   output logic [5:0]  load_row,
   output logic        error_load_invalid
 );
 
+  // Decode both entries
+  logic [1:0][3:0] entry_slot;
+  logic [1:0]      entry_valid;
+  logic [1:0]      entry_invalid;
+
+  assign entry_valid = {load_held_valid, load_valid};
+  assign entry_slot[0] = load_address[9:6];
+  assign entry_slot[1] = load_held_address[9:6];
+
+  always_comb begin
+    entry_invalid[0] = (load_address[9:6] >= 4'(QUERY_SLOTS))
+                     | (load_address[5:3] >= 3'(BEATS_PER_RECORD))
+                     | (load_address[2:0] >= 3'(TABLES));
+    entry_invalid[1] = (load_held_address[9:6] >= 4'(QUERY_SLOTS))
+                     | (load_held_address[5:3] >= 3'(BEATS_PER_RECORD))
+                     | (load_held_address[2:0] >= 3'(TABLES));
+  end
+
+  // Count, for each load entry, the waiting candidates taken at the port before it. A
+  // candidate taken on the same edge as a load counts as later.
+  logic [1:0][1:0] older_candidates;
+  logic [1:0]      candidates_now;
+  logic [1:0]      candidates_kept;
+  logic            head_refill;
+
+  assign candidates_now = 2'(candidate_valid) + 2'(candidate_held_valid);
+  assign candidates_kept = candidates_now - 2'(candidate_pop);
+  assign head_refill = ~load_valid | load_pop;
+
+  function automatic logic [1:0] after_pop(input logic [1:0] count);
+    return ((count != 2'd0) && candidate_pop) ? count - 2'd1 : count;
+  endfunction
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      older_candidates <= '0;
+    end else begin
+      if (head_refill)
+        older_candidates[0] <= load_held_valid ? after_pop(older_candidates[1]) : candidates_kept;
+      else
+        older_candidates[0] <= after_pop(older_candidates[0]);
+      if (!head_refill && load_push)
+        older_candidates[1] <= candidates_kept;
+      else
+        older_candidates[1] <= after_pop(older_candidates[1]);
+    end
+  end
+
+  // Slots with a load that every waiting candidate came after: a query on such a slot
+  // must not open, and the open query on it ends
+  always_comb begin
+    for (int s = 0; s < QUERY_SLOTS; s++) begin
+      load_pending[s] = 1'b0;
+      for (int e = 0; e < 2; e++) begin
+        if (entry_valid[e] && !entry_invalid[e] && (older_candidates[e] == 2'd0) && (entry_slot[e] == 4'(s)))
+          load_pending[s] = 1'b1;
+      end
+    end
+  end
+
+  // Hold the head while a live query or an earlier candidate uses its slot
   logic [3:0] slot;
   logic [2:0] beat;
-  logic       invalid;
+  logic       live_slot;
+  logic       earlier_candidate;
   logic       busy;
 
-  assign slot = load_address[9:6];
+  assign slot = entry_slot[0];
   assign beat = load_address[5:3];
   assign load_select = load_address[2:0];
-  assign invalid = (slot >= 4'(QUERY_SLOTS))
-                 | (beat >= 3'(BEATS_PER_RECORD))
-                 | (load_select >= 3'(TABLES));
-
-  // Hold loads to the slot of a live query
-  assign busy = (query_live[0] & (query_slot[0] == slot))
-              | (query_live[1] & (query_slot[1] == slot));
 
-  assign load_pop = load_valid & (invalid | ~busy);
-  assign load_write = load_valid & ~invalid & ~busy;
+  assign live_slot = (query_live[0] & (query_slot[0] == slot))
+                   | (query_live[1] & (query_slot[1] == slot));
+  assign earlier_candidate = ((older_candidates[0] != 2'd0) & candidate_valid & (candidate_tag == slot))
+                           | ((older_candidates[0] == 2'd2) & candidate_held_valid & (candidate_held_tag == slot));
+  assign busy = live_slot | earlier_candidate;
+
+  assign load_pop = load_valid & (entry_invalid[0] | ~busy);
+  assign load_write = load_valid & ~entry_invalid[0] & ~busy;
   assign load_row = 6'(slot * 4'd5) + 6'(beat);
 
   always_ff @(posedge clk) begin
     if (reset)
       error_load_invalid <= 1'b0;
     else
-      error_load_invalid <= load_valid & invalid;
+      error_load_invalid <= load_valid & entry_invalid[0];
   end
 
 endmodule
diff -ruN a/rtl/engine_skid_buffer.sv b/rtl/engine_skid_buffer.sv
--- a/rtl/engine_skid_buffer.sv
+++ b/rtl/engine_skid_buffer.sv
@@ -12,7 +12,9 @@
   input  logic [WIDTH-1:0] in_data,
   output logic             out_valid,
   input  logic             out_ready,
-  output logic [WIDTH-1:0] out_data
+  output logic [WIDTH-1:0] out_data,
+  output logic             held_valid,
+  output logic [WIDTH-1:0] held_data
 );
 
   logic             skid_valid;
@@ -83,6 +85,10 @@
     skid_data <= in_data;
   end
 
+  // Second entry, for order checks behind the buffer
+  assign held_valid = skid_valid;
+  assign held_data = skid_data;
+
   // Registered ready
   always_ff @(posedge clk) begin
     if (reset_ready)
diff -ruN a/rtl/engine_threshold_table.sv b/rtl/engine_threshold_table.sv
--- a/rtl/engine_threshold_table.sv
+++ b/rtl/engine_threshold_table.sv
@@ -14,6 +14,7 @@
   output logic [QUERY_SLOTS-1:0][31:0] threshold,
   output logic [31:0] margin,
   output logic        settling,
+  output logic [QUERY_SLOTS-1:0] slot_settling,
 
   // Sums of the programmed thresholds and the margin
   output logic [QUERY_SLOTS-1:0][31:0] slot_sum,
@@ -175,4 +176,23 @@
 
   assign settling = settle_count != 5'd0;
 
+  // Slots whose new threshold is still reaching their sums. A query opened on one waits,
+  // so that its working threshold and its sum come from one programmed value. A flag is
+  // kept for each slot because a fabric reset can let a second write in while the first
+  // settles, and only the end of settling shows that every sum holds its last value.
+  logic [QUERY_SLOTS-1:0] threshold_pending;
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < QUERY_SLOTS; s++) begin
+      if (reset)
+        threshold_pending[s] <= 1'b0;
+      else if (threshold_write && (threshold_select == 4'(s)))
+        threshold_pending[s] <= 1'b1;
+      else if (!settling)
+        threshold_pending[s] <= 1'b0;
+    end
+  end
+
+  assign slot_settling = threshold_pending & {QUERY_SLOTS{settling}};
+
 endmodule
