--- a/rtl/ifu_bank_arbiter.sv
+++ b/rtl/ifu_bank_arbiter.sv
@@ -81,8 +81,25 @@
   logic       older0;
   logic       conflict;
 
-  assign want0 = request_valid0 & credit0;
-  assign want1 = request_valid1 & credit1;
+  // A fill beat that has lost four cycles in a row takes its banks in the
+  // next cycle, in which neither pipeline requests any bank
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
+    end else begin
+      fill_wait_count <= '0;
+    end
+  end
+
+  assign want0 = request_valid0 & credit0 & ~fill_first;
+  assign want1 = request_valid1 & credit1 & ~fill_first;
 
   // Blocks in the two arbitrate registers are always less than 32 apart
   assign older0 = 6'(request_seq1 - request_seq0) < 6'd32;
