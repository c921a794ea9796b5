NaN coarse distances rejected at intake, STATUS[3] cand_nan, ID version 2 (release 1.2)
RTL change, applied by make to a copy of the locked sources (patch -p1).

diff -ruN a/rtl/engine.sv b/rtl/engine.sv
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -192,6 +192,7 @@
   logic             candidate_taken;
   logic             candidate_rejected;
   logic             error_candidate_tag;
+  logic             error_candidate_nan;
   logic             error_query_switch;
 
   engine_intake u_intake (
@@ -230,6 +231,7 @@
     .candidate_taken(candidate_taken),
     .candidate_rejected(candidate_rejected),
     .error_candidate_tag(error_candidate_tag),
+    .error_candidate_nan(error_candidate_nan),
     .error_query_switch(error_query_switch)
   );
 
@@ -622,6 +624,7 @@
     .survivor_sent(survivor_sent),
     .query_handed_off(handoff),
     .error_candidate_tag(error_candidate_tag),
+    .error_candidate_nan(error_candidate_nan),
     .error_query_switch(error_query_switch),
     .error_load_invalid(error_load_invalid),
     .error_digit(record_error_digit),
diff -ruN a/rtl/engine_intake.sv b/rtl/engine_intake.sv
--- a/rtl/engine_intake.sv
+++ b/rtl/engine_intake.sv
@@ -49,6 +49,7 @@
   output logic        candidate_taken,
   output logic        candidate_rejected,
   output logic        error_candidate_tag,
+  output logic        error_candidate_nan,
   output logic        error_query_switch
 );
 
@@ -75,6 +76,7 @@
   logic        tag_valid;
   logic [31:0] coarse;
   logic [31:0] coarse_flushed;
+  logic        coarse_nan;
   logic        continues;
   logic        new_qid;
   logic        can_open;
@@ -87,6 +89,7 @@
   assign tag_valid = tag < 4'(QUERY_SLOTS);
   assign coarse = candidate_data[63:32];
   assign coarse_flushed = (coarse[30:23] == 8'd0) ? {coarse[31], 31'd0} : coarse;
+  assign coarse_nan = (coarse[30:23] == 8'hFF) & (coarse[22:0] != 23'd0);
 
   // Choose the query
   assign continues = open_valid & (tag == open_slot_reg);
@@ -94,12 +97,15 @@
   assign can_open = ~(query_live[0] & query_live[1]);
   assign candidate_qid = continues ? open_qid_reg : new_qid;
 
-  // Reject above threshold plus margin. The candidate that opens a query is held to
-  // its slot's programmed sum, which the working sum copies on the same edge.
+  // Reject a NaN, or a distance above threshold plus margin. The candidate that opens a
+  // query is held to its slot's programmed sum, which the working sum copies on the same
+  // edge. The NaN test comes from the candidate alone, beside the compare.
   logic [31:0] bound;
+  logic        above_bound;
 
   assign bound = continues ? query_sum[open_qid_reg] : slot_sum[tag];
-  assign rejected = fp32_order(coarse_flushed) > fp32_order(bound);
+  assign above_bound = fp32_order(coarse_flushed) > fp32_order(bound);
+  assign rejected = coarse_nan | above_bound;
 
   // Take the candidate
   assign stage_free = ~issue_valid | issue;
@@ -111,6 +117,10 @@
   assign open_qid = new_qid;
   assign open_slot = tag;
 
+  // Flag a NaN as it is taken. A NaN is always rejected, so it is taken whenever its
+  // query can go on or open; leaving out the compare keeps this off the late path.
+  assign error_candidate_nan = candidate_valid & tag_valid & (continues | can_open) & coarse_nan;
+
   // Open, end and hand off queries
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ruN a/rtl/engine_registers.sv b/rtl/engine_registers.sv
--- a/rtl/engine_registers.sv
+++ b/rtl/engine_registers.sv
@@ -34,13 +34,14 @@
   input  logic        survivor_sent,
   input  logic        query_handed_off,
   input  logic        error_candidate_tag,
+  input  logic        error_candidate_nan,
   input  logic        error_query_switch,
   input  logic        error_load_invalid,
   input  logic [3:0]  error_digit,
   input  logic [3:0]  error_tag
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5252_4501;
+  localparam logic [31:0] IDENTIFIER = 32'h5252_4502;
 
   // Word offsets
   localparam logic [9:0] ADDRESS_ID = 10'h000;
@@ -112,7 +113,7 @@
   logic [11:0] status;
   logic [11:0] status_set;
 
-  assign status_set = {error_tag, error_digit, 1'b0, error_load_invalid, error_query_switch, error_candidate_tag};
+  assign status_set = {error_tag, error_digit, error_candidate_nan, error_load_invalid, error_query_switch, error_candidate_tag};
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -133,6 +134,13 @@
     end
   end
 
+  // Check that a set wins over a clear in the same cycle
+  // The core's write edge follows the handshake synchronizer's phase, so no test at the
+  // ports can place a write on the cycle of an event.
+  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : gen_status_check
+    assert property (@(posedge clk) disable iff (reset) status_set[bit_index] |=> status[bit_index]);
+  end
+
   // Counters
   logic [3:0]  record_dropped;
   logic [2:0]  refined;
