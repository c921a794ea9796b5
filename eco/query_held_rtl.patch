diff -ruN a/rtl/engine.sv b/rtl/engine.sv
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -194,6 +194,7 @@
   logic             error_candidate_tag;
   logic             error_candidate_nan;
   logic             error_query_switch;
+  logic             error_query_held;
 
   engine_intake u_intake (
     .clk(clk),
@@ -232,7 +233,8 @@
     .candidate_rejected(candidate_rejected),
     .error_candidate_tag(error_candidate_tag),
     .error_candidate_nan(error_candidate_nan),
-    .error_query_switch(error_query_switch)
+    .error_query_switch(error_query_switch),
+    .error_query_held(error_query_held)
   );
 
   // Query loads
@@ -626,6 +628,7 @@
     .error_candidate_tag(error_candidate_tag),
     .error_candidate_nan(error_candidate_nan),
     .error_query_switch(error_query_switch),
+    .error_query_held(error_query_held),
     .error_load_invalid(error_load_invalid),
     .error_digit(record_error_digit),
     .error_tag(record_error_tag)
diff -ruN a/rtl/engine_intake.sv b/rtl/engine_intake.sv
--- a/rtl/engine_intake.sv
+++ b/rtl/engine_intake.sv
@@ -50,7 +50,8 @@
   output logic        candidate_rejected,
   output logic        error_candidate_tag,
   output logic        error_candidate_nan,
-  output logic        error_query_switch
+  output logic        error_query_switch,
+  output logic        error_query_held
 );
 
   localparam int COUNT_WIDTH = 10;
@@ -121,6 +122,9 @@
   // query can go on or open; leaving out the compare keeps this off the late path.
   assign error_candidate_nan = candidate_valid & tag_valid & (continues | can_open) & coarse_nan;
 
+  // Flag a candidate held because both query contexts are live, whatever the read path
+  assign error_query_held = candidate_valid & tag_valid & ~continues & ~can_open;
+
   // Open, end and hand off queries
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ruN a/rtl/engine_registers.sv b/rtl/engine_registers.sv
--- a/rtl/engine_registers.sv
+++ b/rtl/engine_registers.sv
@@ -36,12 +36,13 @@
   input  logic        error_candidate_tag,
   input  logic        error_candidate_nan,
   input  logic        error_query_switch,
+  input  logic        error_query_held,
   input  logic        error_load_invalid,
   input  logic [3:0]  error_digit,
   input  logic [3:0]  error_tag
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5252_4502;
+  localparam logic [31:0] IDENTIFIER = 32'h5252_4503;
 
   // Word offsets
   localparam logic [9:0] ADDRESS_ID = 10'h000;
@@ -110,16 +111,16 @@
   assign margin_write = write & (request_address == ADDRESS_MARGIN);
 
   // Configuration and status
-  logic [11:0] status;
-  logic [11:0] status_set;
+  logic [12:0] status;
+  logic [12:0] status_set;
 
-  assign status_set = {error_tag, error_digit, error_candidate_nan, error_load_invalid, error_query_switch, error_candidate_tag};
+  assign status_set = {error_query_held, error_tag, error_digit, error_candidate_nan, error_load_invalid, error_query_switch, error_candidate_tag};
 
   always_ff @(posedge clk) begin
     if (reset) begin
       batch_length <= 8'd32;
       record_base <= 35'd0;
-      status <= 12'd0;
+      status <= 13'd0;
     end else begin
       if (write && (request_address == ADDRESS_BATCH_LENGTH))
         batch_length <= request_write_data[7:0];
@@ -128,7 +129,7 @@
       if (write && (request_address == ADDRESS_RECORD_BASE_HI))
         record_base[34:32] <= request_write_data[2:0];
       if (write && (request_address == ADDRESS_STATUS))
-        status <= (status & ~request_write_data[11:0]) | status_set;
+        status <= (status & ~request_write_data[12:0]) | status_set;
       else
         status <= status | status_set;
     end
@@ -137,7 +138,7 @@
   // Check that a set wins over a clear in the same cycle
   // The core's write edge follows the handshake synchronizer's phase, so no test at the
   // ports can place a write on the cycle of an event.
-  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : gen_status_check
+  for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : gen_status_check
     assert property (@(posedge clk) disable iff (reset) status_set[bit_index] |=> status[bit_index]);
   end
 
@@ -201,7 +202,7 @@
         ADDRESS_MARGIN: read_value = margin;
         ADDRESS_RECORD_BASE_LO: read_value = record_base[31:0];
         ADDRESS_RECORD_BASE_HI: read_value = {29'd0, record_base[34:32]};
-        ADDRESS_STATUS: read_value = {20'd0, status};
+        ADDRESS_STATUS: read_value = {19'd0, status};
         ADDRESS_COUNT_CANDIDATES: read_value = count_candidates;
         ADDRESS_COUNT_REJECTED: read_value = count_rejected;
         ADDRESS_COUNT_REFINED: read_value = count_refined;
