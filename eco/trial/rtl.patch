diff -ruN a/rtl/icp_core.sv b/rtl/icp_core.sv
--- a/rtl/icp_core.sv
+++ b/rtl/icp_core.sv
@@ -46,6 +46,7 @@
   corner_point_t  corner_point;
   pass_settings_t head_settings;
   logic           settings_taken;
+  logic           pt_withdrawn;
 
   point_front u_front (
     .clk            (clk),
@@ -54,6 +55,7 @@
     .pt_valid       (pt_valid),
     .pt_ready       (pt_ready),
     .pt_data        (pt_data),
+    .pt_withdrawn   (pt_withdrawn),
     .commit_valid   (commit_valid),
     .commit_pose    (commit_pose),
     .keep_pose      (keep_pose),
@@ -99,6 +101,7 @@
     .corner_point    (corner_point),
     .head_settings   (head_settings),
     .settings_taken  (settings_taken),
+    .pt_withdrawn    (pt_withdrawn),
     .res_valid       (res_valid),
     .res_ready       (res_ready),
     .res_data        (res_data),
diff -ruN a/rtl/normal_accumulate.sv b/rtl/normal_accumulate.sv
--- a/rtl/normal_accumulate.sv
+++ b/rtl/normal_accumulate.sv
@@ -10,6 +10,7 @@
   input  corner_point_t  corner_point,
   input  pass_settings_t head_settings,
   output logic           settings_taken,
+  input  logic           pt_withdrawn,
   output logic           res_valid,
   input  logic           res_ready,
   output logic [63:0]    res_data,
@@ -140,6 +141,7 @@
     .flag_walk       (flag_walk),
     .flag_overflow   (flag_overflow),
     .pass_sequence   (pass_sequence),
+    .pt_withdrawn    (pt_withdrawn),
     .res_valid       (res_valid),
     .res_ready       (res_ready),
     .res_data        (res_data),
diff -ruN a/rtl/point_front.sv b/rtl/point_front.sv
--- a/rtl/point_front.sv
+++ b/rtl/point_front.sv
@@ -8,6 +8,7 @@
   input  logic           pt_valid,
   output logic           pt_ready,
   input  logic [63:0]    pt_data,
+  output logic           pt_withdrawn,
   input  logic           commit_valid,
   input  pose_t          commit_pose,
   input  logic           keep_pose,
@@ -77,6 +78,7 @@
     .pt_ready   (pt_ready),
     .pt_data    (pt_data),
     .pose_ready (pose_ready),
+    .withdrawn  (pt_withdrawn),
     .out_valid  (input_valid),
     .out_ready  (input_ready),
     .out_first  (input_first),
diff -ruN a/rtl/point_input.sv b/rtl/point_input.sv
--- a/rtl/point_input.sv
+++ b/rtl/point_input.sv
@@ -7,6 +7,7 @@
   output logic        pt_ready,
   input  logic [63:0] pt_data,
   input  logic        pose_ready,    // a head taken now would find its pose
+  output logic        withdrawn,     // pt_valid fell before its point was taken
   output logic        out_valid,
   input  logic        out_ready,
   output logic        out_first,
@@ -21,6 +22,7 @@
   logic [48:0] skid_data;
   logic        next_head;        // the next point accepted heads a pass
   logic        ready;
+  logic        offer_waiting;
 
   logic        accept;
   logic        main_free;
@@ -69,6 +71,18 @@
     end
   end
 
+  // WITHDRAWN OFFERS
+  // The event is registered here, beside the port, since the flag that keeps it stands at the result output
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      offer_waiting <= 1'b0;
+      withdrawn <= 1'b0;
+    end else begin
+      offer_waiting <= pt_valid & !ready;
+      withdrawn <= offer_waiting & !pt_valid;
+    end
+  end
+
   // DATA
   clock_gate u_main_gate (
     .clk         (clk),
diff -ruN a/rtl/result_output.sv b/rtl/result_output.sv
--- a/rtl/result_output.sv
+++ b/rtl/result_output.sv
@@ -13,6 +13,7 @@
   input  logic        flag_walk,
   input  logic        flag_overflow,
   input  logic [15:0] pass_sequence,
+  input  logic        pt_withdrawn,
   output logic        res_valid,
   input  logic        res_ready,
   output logic [63:0] res_data,
@@ -46,6 +47,8 @@
   logic        skid_load;
   logic        status_taken;
   logic [31:0] pass_number;
+  logic        flag_withdrawn;
+  logic        withdrawn_bit;
 
   assign push = sending & !skid_valid;
   assign total_shift = push & (beat < COUNT_BEAT);
@@ -80,6 +83,16 @@
     end
   end
 
+  // WITHDRAWN POINTS
+  // A withdrawal in the cycle that pushes the status beat is kept for the next one
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      flag_withdrawn <= 1'b0;
+    end else begin
+      flag_withdrawn <= (flag_withdrawn & !(push & push_status)) | pt_withdrawn;
+    end
+  end
+
   // OUTPUT BUFFER
   assign main_free = !main_valid | res_ready;
   assign main_load = main_free & (skid_valid | push);
@@ -113,12 +126,19 @@
     .gated_clk   (main_clk)
   );
 
+  // The withdrawn bit joins bit 3 after the select, whose result is kept as a net of its own, so that an
+  // ECO finds the old next value and adds one term to it
+  logic [63:0] main_next;
+  (* keep *) logic main_before;
+  (* keep *) logic skid_before;
+
+  assign withdrawn_bit = push_status & flag_withdrawn;
+  assign main_next = skid_valid ? skid_data : push_data;
+  assign main_before = main_next[3];
+  assign skid_before = push_data[3];
+
   always_ff @(posedge main_clk) begin
-    if (skid_valid) begin
-      main_data <= skid_data;
-    end else begin
-      main_data <= push_data;
-    end
+    main_data <= {main_next[63:4], main_before | (!skid_valid & withdrawn_bit), main_next[2:0]};
   end
 
   clock_gate u_skid_gate (
@@ -129,7 +149,7 @@
   );
 
   always_ff @(posedge skid_clk) begin
-    skid_data <= push_data;
+    skid_data <= {push_data[63:4], skid_before | withdrawn_bit, push_data[2:0]};
   end
 
   assign res_valid = main_valid;
