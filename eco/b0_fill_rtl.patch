--- a/rtl/bachata_ifu.sv
+++ b/rtl/bachata_ifu.sv
@@ -175,6 +175,7 @@
 
   logic         fill_request;
   logic [7:0]   fill_pair;
+  logic         fill_both;
   logic [7:0]   fill_row;
   logic [255:0] fill_data;
   logic         fill_grant;
@@ -349,6 +350,7 @@
     .delivered1        (c1_pkt_valid & c1_pkt_ready),
     .fill_request      (fill_request),
     .fill_pair         (fill_pair),
+    .fill_both         (fill_both),
     .grant0            (grant[0]),
     .grant1            (grant[1]),
     .fill_grant        (fill_grant),
@@ -413,6 +415,7 @@
     .l2_fill_data       (l2_fill_data),
     .fill_request       (fill_request),
     .fill_pair          (fill_pair),
+    .fill_both          (fill_both),
     .fill_row           (fill_row),
     .fill_data          (fill_data),
     .fill_grant         (fill_grant)
--- a/rtl/ifu_bank_arbiter.sv
+++ b/rtl/ifu_bank_arbiter.sv
@@ -28,6 +28,7 @@
   // buffered fill beat
   input  logic       fill_request,
   input  logic [7:0] fill_pair,
+  input  logic       fill_both,
 
   // grants
   output logic       grant0,
@@ -81,8 +82,27 @@
   logic       older0;
   logic       conflict;
 
-  assign want0 = request_valid0 & credit0;
-  assign want1 = request_valid1 & credit1;
+  // A fill beat that has lost four cycles in a row takes its banks in the
+  // next cycle, in which neither pipeline requests any bank. A write that
+  // leaves the other half buffered keeps the count, so a half that the lower
+  // half overtook is written right after it.
+  logic [2:0] fill_wait_count;
+  logic       fill_first;
+
+  assign fill_first = fill_wait_count[2];
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      fill_wait_count <= '0;
+    end else if (fill_wait) begin
+      fill_wait_count <= fill_wait_count + 3'd1;
+    end else if (!(fill_grant & fill_both)) begin
+      fill_wait_count <= '0;
+    end
+  end
+
+  assign want0 = request_valid0 & credit0 & ~fill_first;
+  assign want1 = request_valid1 & credit1 & ~fill_first;
 
   // Blocks in the two arbitrate registers are always less than 32 apart
   assign older0 = 6'(request_seq1 - request_seq0) < 6'd32;
--- a/rtl/ifu_miss_unit.sv
+++ b/rtl/ifu_miss_unit.sv
@@ -44,6 +44,7 @@
   // fill beat to the banks
   output logic         fill_request,
   output logic [7:0]   fill_pair,
+  output logic         fill_both,
   output logic [7:0]   fill_row,
   output logic [255:0] fill_data,
   input  logic         fill_grant
@@ -169,6 +170,7 @@
   assign pending      = received & ~written;
   assign write_half   = ~pending[0];
   assign fill_request = |pending;
+  assign fill_both    = &pending;
   assign fill_pair    = 8'b1 << {victim[1], line_set[0], write_half};
   assign fill_row     = {line_set[7:1], victim[0]};
   assign fill_data    = write_half ? beat_data[1] : beat_data[0];
